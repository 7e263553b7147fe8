part-place-13: a soft blockage over the queue channel's mouth (not adopted)
===========================================================================

part-route-04 left its detailed router's violations in two clusters, at the depth channel's mouth and at the queue
channel's mouth (x 80 to 120, y 60 to 90 um). The depth channel's mouth already has a soft blockage 12 um deep; this
trial gives the queue channel's mouth the same, over the channel's width alone.

Run
---

From part-route-04's ``2_floorplan.odb``, with the channel clock entries of part-cts-07, ``HSR_QUEUE_MOUTH_DEPTH=12
make -C flow BLOCK=hsr_part WORK=build/exp_cts_b NUM_CORES=4 place cts grt`` (``channels.tcl``: blockage 92.24,
68.30 to 113.13, 80.30 um).

.. code-block:: text

   figure                                   part-cts-07 (no queue blockage)   queue mouth blockage
   tree target at SS (placement estimate)   386.3 ps                          354.7 ps
   overflow after 30 global-route passes    0                                 1,072

Outcome
-------

Not adopted: the blockage pushed the feedback unit's cells into the band round it, and the band overflowed, so the
stage did not repair timing. ``HSR_QUEUE_MOUTH_DEPTH`` stays 0; the code stays for a later trial with a shallower
blockage.
