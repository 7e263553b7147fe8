part-grt-11: the depth pair between the tag and queue pairs (not adopted)
=======================================================================

A trial of the second reading of part-grt-09: with the column pairs in the order tag layers, depth, queue from west
to east, the depth test's traffic to the tag writer would leave its channel westwards and its traffic to the queue
channel eastwards, instead of both crossing the tag-layer pair.

Run
---

A copy of the repository at 6fa1afe with the pairs reordered (``macro_place.tcl``: committed and pending columns
first; ``HSR_CHANNEL_UNITS`` and ``HSR_CHANNEL_OWNERS`` in the new order) and no mouth blockage (its code names the
first pair), pins frozen as part-route-03's, from this session's ``1_synth.odb``: ``make -C flow BLOCK=hsr_part
NUM_CORES=4 floorplan place cts grt``.

.. code-block:: text

   placed setup WNS at SS                           -3.54 ps, hold -14.06 ps (before the tree)
   placed cell density, depth channel's mouth       94 to 99% (x 60 to 90, y 70 to 80 um)
   tree                                             target 287.1 ps at SS, 2,329 hold buffers
   congestion records' overflow after 5 iterations  11,560 (4,729 records), against 1,883 for the committed flow

The overflow lay at the depth channel's new mouth (x 70 to 90, y 70 to 90 um: 7,201 of it), where the input stage,
its pins on the west half of the edge, was now packed 30 um further east. The run was stopped after five iterations.

Outcome
-------

Not adopted. Moving the depth pair moves the crowding with it; the input stage's pins and its wide buses into the
depth test make the mouth the bottleneck wherever the channel stands.
