part-grt-06: issue depths in the depth channel and scan chains along the tree
==============================================================================

Global route of part-grt-05 failed on the registered read ports with an overflow of 7,673. We compared its placed
and clock-tree databases with those of part-grt-04 (previous RTL, routed) by unit and by region. The band
(y above 68.3 um) holds 6,204 um2 of rows.

.. list-table::
   :header-rows: 1

   * - figure (after the clock tree)
     - part-grt-04
     - part-grt-05
   * - centre of the input stage, x / y
     - 35.3 / 93.9 um
     - 59.9 / 92.1 um
   * - centre of the scoreboard, x / y
     - 78.9 / 86.6 um
     - 40.9 / 81.3 um
   * - centre of ``u_input/issue_depths``, x / y
     -
     - 60.4 / 72.8 um (185 of 192 flops in the band)
   * - cell area in the band
     - 3,715 um2
     - 4,058 um2
   * - scoreboard's own wire (HPWL)
     - 17.4 mm
     - 25.9 mm

The issue register's 192 depth bits are read only by the depth test, but they belong to ``u_input``, which owns no
channel. Their 2-to-1 select is pulled east by the feedback's new head register (``commit_depths``, queue channel)
and west by the depth test, so the input stage settled in the middle of the band and the scoreboard moved west onto
the depth and tag columns. There it reached 83 to 99% cell density in the 10 um squares at x 10 to 50 um just above
the band edge, which is where the overflow lay. The feedback's queue write and head registers were already in the
queue channel (229 and 223 of 223 flops), so nothing was changed for them.

Of the 7,260 hold buffers, 4,946 sat on scan links. We traced every link back to its driving flop and compared the
clock nets of both ends:

.. code-block:: text

   link ends                   links   with hold buffers   hold buffers
   same leaf net               1,457                   0              0
   same gate, other leaf         766                 120            124
   under different gates       4,857               3,658          4,822

The chains were stitched in 10 um bands at placement, before the tree, so three links in four joined two clock-gate
branches. Their skew, and not the 10 ps margin, called for the buffers.

Changes
-------

* ``channels.tcl`` takes cell name patterns, and ``HSR_CHANNEL_UNITS`` fences ``u_input/issue_depths*`` and its clock
  gate with the depth test. ``HSR_CHANNEL_OWNERS`` gives the depth channel the same cells.
* ``scan.tcl`` orders a chain by clock gate group, then by leaf net, then by flop (each step in 10 um bands), and
  ``post_cts.tcl`` stitches both chains again in that order once the tree is balanced and before timing repair.
  Restitching never removes the old last flop, which the tie removal could have done.

Run
---

``make -C flow BLOCK=hsr_part WORK=build/part3_f/work NUM_CORES=4 floorplan place cts grt`` from a copy of
``build/hsr_part``'s ``1_synth.odb`` (floorplan 3, place 8, clock tree 12.5 minutes). Global route did not converge
in 30 extra iterations and stopped after 39 minutes, before its repair. Its database is
``build/part3_f/work/results/asap7/hsr_part/base/5_1_grt-failed.odb``.

.. code-block:: text

   [INFO FLW-0903] channel 0 holds 192 cells of u_input/issue_depths*
   [INFO FLW-0905] crossings: 1483 cells moved from a channel that their unit does not own into the band
   [INFO FLW-0901] scan: chain 0 on clk stitched through 7011 flops in leaf order
   final |       0 |    2866 |            0 |    +2.6% |  10.001 |   0.000 | u_input/kill_word[8]$_DFF_P_/D

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              285728        151249           52.93%             3 /  0 / 1341
   M3              409478        292898           71.53%             1 /  3 / 540
   M4              316265        136518           43.17%             4 /  1 / 690
   M5              302756        118906           39.27%             0 /  4 / 328
   Total          1314227        699571           53.23%             8 /  8 / 2899
   [INFO GRT-0018] Total wirelength: 506861 um
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-05
     - part-grt-06
   * - placed setup WNS / TNS, hold (flow estimate, SS)
     - -113.7 / -309.2 ps, -14.7 ps
     - -12.6 / -46.6 ps, -14.2 ps
   * - cells moved from a channel into the band
     - 2,169
     - 1,483
   * - input-stage cells in the channels after the tree
     - 534
     - 231
   * - cell area in the band after the tree
     - 4,058 um2
     - 3,666 um2
   * - centre of the input stage / scoreboard, x
     - 59.9 / 40.9 um
     - 31.3 / 78.7 um
   * - setup WNS after the tree (flow estimate)
     - +0.8 ps
     - +1.0 ps
   * - hold buffers, share of cell area
     - 7,260, 9.35%
     - 2,866, 3.88%
   * - hold buffers on scan links
     - 4,946
     - 145
   * - instances with taps
     - 40,524
     - 36,293
   * - total overflow after 5 / 10 / 15 extra iterations
     - 8,677 / 7,521 / 7,023
     - 4,103 / 3,098 / 3,052
   * - final overflow, wirelength (part-grt-04: 0, 424,025 um)
     - 7,673, 576,714 um
     - 2,899, 506,861 um

The placement now looks like that of the previous RTL, and the chain order adds 2.4% to the chain's wire. The
overflow fell by 62% and the wire by 12%, but the route still did not converge. After 15 extra iterations 1,155 of the 3,052 overflow lay in a
single horizontal strip over the depth and committed-tag columns (x 40 to 50 um, y 0 to 60 um), where M2 and M4 have
no capacity. The nets named there are ``write_depths`` and their band buffers. Each is driven in the depth channel,
but its repair or crossing buffer was legalized into the band east of the channel (``write_depths[72]`` from
x 23.3 um in the channel to ``place3396`` at x 46.0 um in the band), because the band above the depth channel is
full (87 to 99% per 10 um square, with the block FIFO and the depth select). The router then takes the horizontal
leg below the band, over the macros.

What was not done
-----------------

* The route did not converge, so there is no setup or hold at global-route parasitics and no detailed route of
  this RTL. A next attempt should keep the rows above the depth channel for the cells that serve it (the depth
  select and the band buffers of ``write_depths``), for instance by fencing the select's cells with the issue
  register or by moving part of the block FIFO east.
* The clock report (latency, spread) of this tree was not taken.
* ``check_floorplan.py`` passes on the clock-tree database, chains included (7,011 and 71 flops). The scan shift
  simulation was not run on the restitched chains.
