top-route-7: the top on the partition with channel clock entries
================================================================

The top from synthesis on the global-route views of part-cts-07 (``part_views.sh 5_1_grt``, each corner in a session
of its own), with the abstract's obstructions written as the partition's outline, so that the final abstract equals
the one that the top is laid out on (top-signoff-3 failed its macros check on that difference). Built beside the
partition's route: ``make -C flow BLOCK=hsr_top NUM_CORES=6 synth floorplan place cts grt detail-route final`` with
``HSR_PART_VIEWS`` naming the new views (build folder ``build/hsr_top_n``, now ``build/hsr_top``).

.. code-block:: text

   stage          minutes   figures
   view latency             max clock-tree path of clk at SS 345.0 ps (5_1_grt view); 384.5 ps in the final view
   tree           9         clk: partition pins 202.1 to 204.6 ps at SS, own sinks 540.4 to 558.8 ps (mean 548.0)
                            against a target of 548.4 ps; ring_clk: pins 271.3 to 278.6 ps, own sinks 324.6 to
                            337.1 ps against 330.7 ps; 6,635 hold buffers
   global route   12        no overflow, 801,004 of 7,345,153 resources (10.9%); 285 hold buffers
   detailed route 133       seven passes 12,719 / 2,161 / 1,714 / 154 / 32 / 26 / 25 violations, at 6 threads
                            beside the partition's route and ECO
   final                    flow estimate: setup +13.2 ps, hold -6.1 ps

top-route-6 had its partition pins at 239.2 to 241.2 ps and its own sinks at 514.0 ps; the pins now arrive 37 ps
earlier, and the own sinks 34 ps later, because the partition's view gives 71 ps more latency (345.0 against 274.1
ps). The final view's latency is 40 ps over the global-route view's, as 'signoff help closing' warns for views of an
unrouted block, so the top's own sinks stand about 40 ps ahead of the partition's latest.

Sign-off (top-signoff-4)
------------------------

``signoff run signoff/hsr_top.toml -j 8 --only placement,macros,grid,routing,power,lvs,corners,parasitics,slack,clocks,electrical
-D part_build=build/part_pre_eco`` with the partition's final views of part-route-05 (``part_views.sh 6_final``, 13
minutes). The DRC deck (100 minutes at top-signoff-3) and the IR check ('tool:' row) were left out for time, so the
run is no sign-off and was not recorded.

.. code-block:: text

   check       top-signoff-4 (top-route-7)                              top-signoff-3 (top-route-6)
   slack       met at every corner and mode: setup +3.3 ps at SS        hold -54.5 ps at FF at scan_in[2]
               (scan_in[10] to gen_part[4]), hold +2.8 ps at FF
   macros      pass: the final abstract equals the one laid out on      11 obstruction differences
   clocks      pass                                                     pass
   electrical  45 pins over 320 ps at SS (44 scan-enable pins, 360 ps)  1 pin at 336 ps
   routing     18 markers on M3, 14 traced shorts                       16 markers, 11 shorts
   lvs         1 short, VDD to VSS                                      1 short
   power       pass (657.4 mW with six partitions, check-ir-top)       650.1 mW
   others      placement, grid, corners, parasitics pass                the same

Both pending rows that the run found empty (hsr_top:slack, hsr_top:macros) are removed: the top meets hold and setup
at every corner in both modes on the final views, and the abstract no longer differs.
