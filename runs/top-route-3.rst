top-route-3: the top on this session's partition views, to detailed route
=========================================================================

The committed flow ran from a clean ``build/hsr_top`` with ``make -C flow BLOCK=hsr_top NUM_CORES=4 synth
floorplan place`` on views of the partition's placed database (``part_views.sh 3_place``), then ``cts grt`` on
views of the partition's clock-tree database of part-cts-08 (``part_views.sh 4_cts``, same netlist and tree
target as the adopted part-grt-08 database: latest flop 289 ps at SS), and ``detail-route`` at 6 threads.

.. code-block:: text

   [INFO FLW-0942] clock_balance: clk at SS, partition pins 243.3 to 248.7 ps, own sinks 472.9 to 505.4 ps
                   (mean 489.9) against a target of 489.5 ps
   [INFO FLW-0942] clock_balance: ring_clk at SS, partition pins 249.1 to 265.2 ps, own sinks 310.8 to 317.2 ps
                   (mean 313.2) against a target of 313.0 ps
   [INFO RSZ-0032] Inserted 5445 hold buffers.                       (tree stage)
   global route: 0 overflow, 515,376 um of wire; 150 more hold buffers
   setup -159.4 ps at gen_part[4].u_part/scan_en, hold +10.0 ps      (global-route repair, flow mode)

Detailed route, 6 threads, iterations bounded at 20:

.. code-block:: text

   pass        0        1      2     3     4     5
   violations  12,747   1,361  860   81    30    30
   minutes     40       42     23    12    1.7   0.8

The run was then stopped by mistake during its stubborn-tile passes, with 30 violations left, together with a
partition run that was being restarted; its database was not written. Since the passes after the third gained
little, the top's route is now bounded at four passes, passes 0 to 3 (``DETAILED_ROUTE_END_ITERATION = 3``) and was started
again from the same global route.

top-route-4: the same global route, bounded at four passes
----------------------------------------------------------

``make -C flow BLOCK=hsr_top NUM_CORES=6 detail-route`` from the global route above, with
``DETAILED_ROUTE_END_ITERATION = 3``. The passes repeated those of the stopped run exactly:

.. code-block:: text

   pass        0        1      2     3
   violations  12,747   1,361  860   81
   minutes     35.8     41.3   23.6  12.3      (113 minutes with pin access, 6 threads, 11.5 GB peak)

The 81 left are 43 metal-spacing, 33 recheck, 4 end-of-line keep-out and 1 end-of-line spacing markers, on M3 (62),
M2 (15) and M4 (4). The final stage then ran on the partition's final views and GDS (part-route-03).
