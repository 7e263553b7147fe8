part-grt-08: layer adjustments on the committed placement, and a route that goes on with congestion
===================================================================================================

The committed placement and clock tree (as part-grt-06) were global-routed with the new layer adjustments of
``pre_global_route.tcl`` (M2 0.35, M3 0.20, M4 0.10, M5 0.10, where the platform derates each layer by about
0.25 to 0.28) and with ``-allow_congestion``, so that overflow left after the 30 extra iterations goes to the
report and the stage goes on to its repair and writes its database. A second run added the band-buffer settling
of part-grt-07 to the committed flow, with the buffers spread over twice as many rows.

Runs
----

Both from a copy of the repository with its own ``build/hsr_part`` (``1_synth.odb`` and ``2_floorplan.odb`` of
this session's clean build), ``make -C flow BLOCK=hsr_part NUM_CORES=4 place cts grt``. The committed flow
repeats part-place-15 exactly (placed WNS -12.56 ps at SS, 1,483 cells moved into the band, 2,869 hold buffers
after the tree against 2,866).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              239085        121841           50.96%             2 /  0 / 575
   M3              419992        281204           66.95%             1 /  3 / 250
   M4              355787        150778           42.38%             3 /  0 / 472
   M5              341680        130977           38.33%             0 /  2 / 152
   Total          1356544        684800           50.48%             6 /  5 / 1449
   [INFO GRT-0018] Total wirelength: 491010 um

.. list-table::
   :header-rows: 1

   * - figure (congestion reports: records, and their overflow summed)
     - part-grt-06 (platform adjustments)
     - committed flow, new adjustments
     - with band buffers settled
   * - placed setup WNS (flow estimate, SS)
     - -12.6 ps
     - -12.56 ps
     - -19.02 ps
   * - after 5 extra iterations
     - 4,103 (as recorded there)
     - 1,883 (2,708)
     - 1,999 (2,818)
   * - after 10
     - 3,098
     - 1,417 (1,820)
     - 1,354 (1,727)
   * - after 20
     -
     - 1,320 (1,643)
     - 1,261 (1,601)
   * - final overflow, wire
     - 2,899, 506,861 um
     - 1,449, 491,010 um
     - stopped after 20 iterations

The new adjustments halved the overflow and the wire fell by 3%. What is left lies in the same strip as before,
over the committed-tag columns (x 40 to 50 um, below the band), where M2 and M4 have no capacity; the nets named
there are repair-buffer nets, crossing trunks, ``write_depths``, ``issue_release`` and ``issue_tag``. Settling the
band buffers above their channels did not move it, because the nets that cross there run between the band above
the queue channel and cells in the depth channel's north-east corner (``crossing_14_trunk`` from x 92.7 to
x 30.8 um, ``net3411`` from a band buffer at x 106.6 um to the depth test at x 24 um), not from the depth channel
to its own band buffers. Settling was therefore not adopted.

Global route took 12 minutes for pin access at 4 threads and 18 minutes for its iterations. The stock stage then
repaired slew at global-route parasitics (9 minutes, 412 buffers on 239 nets), and its incremental route after
that repair had not ended after 45 minutes; it was stopped. A second copy with ``SKIP_INCREMENTAL_REPAIR = 1``
stopped with ``GRT-0116`` in the incremental route that follows power recovery, because the stock stage's
incremental routes take no ``-allow_congestion``. The partition is therefore routed by
``flow/common/global_route_congested.tcl``, which routes once, reports timing and writes the database without a
repair. It gave the same overflow and wire (1,449, 491,010 um) in ``build/hsr_part`` at 9 threads.

Timing at global-route parasitics (flow SDC, propagated clock), from that stage's log:

.. code-block:: text

   worst slack max -507.18     tns max -233267.17     worst slack min -104.02

   u_depth_test/write_pass[6] -> place3846 (BUFx5, 64.7 fF on its net) -> u_feedback/_6135_ (OR5x1, 621 ps)
     -> ... -> u_feedback/gen_slot[15].u_block_gate/u_icg/ENA        launch clock 430.3 ps, capture 176.4 ps
   u_depth_test/write_depths[112] -> u_depth2/macro/wdata_in[32]  hold, fast corner: data 247.4 ps,
                                                                   wclk 293.4 ps, register clock 150.6 ps

Against the tree stage (setup +1.0 ps, hold met with 10 ps margin, latest flop 289 ps at SS), the clock arrival
at some registers rose to 430 ps and the register files' clock arrived 143 ps after their data registers' at FF:
clock and data nets that pass the overflowing strip took long detours, which the global-route parasitics now see.
This is the first figure of timing on routed wire; without a repair at this stage it goes to detailed routing
as it is.

Outcome
-------

Adopted: ``pre_global_route.tcl``, ``-allow_congestion`` and the stage of ``global_route_congested.tcl`` are in
the committed flow, and detailed routing starts from this database with the overflow left (part-route-03).
