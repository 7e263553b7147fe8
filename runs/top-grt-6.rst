top-grt-6: the top on the 130.42 um partition, to global route
==============================================================

A check that the top takes the 60 um-band partition of part-grt-10: the top's die grows by 20 um to 412 x 320.50 um
(core to 319.41 um), and nothing else changes in its flow.

Run
---

A copy of the repository with the committed partition and top configurations of this floorplan, its own build
folder, and the partition's views written by ``flow/hsr_top/part_views.sh 4_cts`` from part-grt-10's clock-tree
database (the partition has not been routed in this floorplan): ``make -C flow BLOCK=hsr_top NUM_CORES=6 synth
floorplan place`` and then ``cts grt``.

.. code-block:: text

   floorplan     partitions at x 10.53 / 144.18 / 277.83 um, rows at y 9.72 (R0) and 180.36 um (MX)
   check         check_top_floorplan.py: 6 partitions, spine 40.22 um, PASS
   bumps         flow/hsr_top/bumps.py on the floorplan database: 63 VDD and 48 VSS bumps, 45 um apart on each
                 rail (signoff/hsr_top.toml [power])
   tree          clk: partition pins 239.2 to 241.2 ps, own sinks 506.2 to 523.2 ps (mean 514.0) against a
                 target of 514.3 ps (the clock-tree view's latency); ring_clk: pins 271.5 to 278.6 ps, own sinks
                 324.8 to 337.1 ps; 6,756 hold buffers
   global route  no overflow, 518,126 um of wire

Outcome
-------

The top's floorplan, tree and global route stand on the taller partition, and the sign-off power sources are
written again from this floorplan. The top has not been routed in detail on it; its routed and signed figures this
session (top-route-5, top-signoff-2) stand on the 120.42 um partition.
