part-route-04: the 60 um-band partition from synthesis to GDS, with the ECO stage
==================================================================================

The first detailed route of the committed floorplan (die 123.66 x 130.42 um, 60 um band, soft blockage over the
depth channel's mouth, pins frozen), with the router run to pass 6 and the ECO stage after the final report.

Run
---

In ``build/hsr_part`` at 8 threads: ``make -C flow BLOCK=hsr_part NUM_CORES=8 synth floorplan place cts grt``,
``grt`` again after the change below, then ``detail-route final eco``. The top's own build (top-route-6) ran beside
it, so the two routers shared the 15 cores for most of the route.

.. code-block:: text

   stage              minutes  result
   synth              4        28,164 cells
   floorplan, place   5 + 11   placed setup WNS -91.23 ps, TNS -4,657.9 ps (as part-grt-10)
   clock tree         11       tree target 324.3 ps at SS, 571 delay buffers, 868 leaf drivers resized,
                               1,360 hold buffers; scan chains of 7,011 (clk) and 71 (ring_clk) flops
   global route (1)   21       overflow 1 in one gcell after 30 iterations, 456,611 um; the stage then skipped
                               its repair on any overflow: setup -218.4 ps, hold -101.5 ps
   global route (2)   31       same route; repair with the bound of 50: slew on 111 nets, setup repair to
                               +0.17 ps on its estimate, -52.0 ps (TNS -1,069.6 ps) after the incremental route,
                               8 gcells of overflow 1 left; hold -92.0 ps
   detailed route     86       violations after passes 0 to 6: 22,840 / 8,700 / 8,768 / 4,401 / 3,570 / 3,032 /
                               2,741
   final              4        6_final.odb and GDS
   ECO                -        stopped twice, not written (below); the layout stands as routed

With 8 threads the first global route left one gcell of overflow where part-grt-10, at 4 threads, left none, and
``global_route_congested.tcl`` skipped its repair on any overflow. It now sums the congestion report and repairs up
to 50 gcells' worth; a record that it cannot read counts as more.

ECO stage
---------

``make -C flow BLOCK=hsr_part eco`` read the final database with its extraction at SS and FF: setup -102.2 ps,
hold -81.3 ps. The first start stopped at its route with DRT-0509 (``detailed_route`` no longer takes
``-bottom_routing_layer``). The second repaired setup to +0.27 ps (127 cells resized, 4 cloned) and hold from
-81.3 ps (total -36.0 ns over 3,139 endpoints) to -47.8 ps (total -1.97 ns) in 3,400 iterations and 7 minutes, and
3,277 nets were left for the router; its first pass stopped 7 minutes in with DRT-1231 (``u_feedback/allocated[3]``,
scan-enable pin, without an access point), on a net that the repair had not touched. ``eco.tcl`` now also routes
again the nets of every cell within 1 um of a new or resized cell; a third start in a copy of the build folder
(4 threads) found 1,636 such cells, 18,499 cells within reach and 19,733 more nets, nearly a full route, and was
stopped for time before its router's first pass. A fourth start in such a copy at 8 threads got through the
router's first pass without DRT-1231, leaving 48,375 violations, and was stopped for time in the second pass (an
hour in all). No repaired database was written, so the views, the top and
part-signoff-3 read the routed database as the route stage left it.

Where the violations are
------------------------

The 2,741 markers of ``5_route_drc.rpt`` (end-of-line keep-out 1,192, shorts 749, end-of-line spacing 266, metal
spacing 260, cut spacing 225, cut shorts 39) lie in two places, counted in 10 um bins: 452 over the depth channel's
mouth (x 20 to 50 um, y 60 to 80 um) and 2,275 over the queue channel's mouth (x 80 to 120 um, y 60 to 90 um), where
the macro columns end and the channel's wires turn into the band. The depth channel's mouth has the soft blockage of
part-grt-09; the queue channel's has none. The picture ``doc/images/hsr_part_routed.png`` shows both clusters.

Clock tree after routing
------------------------

The ECO stage's hold repair stopped at -47.8 ps at ``u_depth_test/write_depths[70]`` (its scan-enable pin), a
register whose clock arrives 329.0 ps after the edge at FF where the scan enable's launch reference is 169.1 ps. The
clock path there runs through ``clock_delay_net_314215``, a net of the tree's upper levels driven from
(70.6, 40.8) um, in the tag writer's channel, to ten loads from x 21.2 to 101.0 um and y 16.2 to 75.9 um; its
leaf buffer ``clkbuf_leaf_0_clk`` at (22.7, 42.4) um, in the depth channel, is reached 186.0 ps after its driver at
FF. The net is routed 297.2 um long against a half-perimeter of 139.4 um: between the channels the register-file
columns block M1 to M4, so an east-west clock wire in the macro rows climbs into the band and back. Over all 2,369
clock nets the routed length is 21,402 um against 15,591 um of half-perimeter, and the longest nets by excess are
the upper levels and the clock-gate leaves that span channels. The tree builder and the balance work on estimated
wires without those detours (spread 51.1 ps at SS after the tree, part-grt-10 database). A tree whose upper levels
stay in the band and drop into each channel from its mouth is the next change; it has not been tried.

Sign-off and clock report
-------------------------

part-signoff-3 (``signoff run signoff/hsr_part.toml -j 6 --record``, 26 minutes) passes 20 checks and leaves
routing, ir, drc, lvs, slack, clocks and electrical open (figures in ``signoff/pending``). The clock report on its
extraction (``make check-clocks-part CHECK_OUT=build/checks7``):

.. code-block:: text

   corner  pin      latency min / mean / max (flops)   spread   SRAM offset   port hold in / out
   SS      30.9     239.9 / 308.2 / 408.8              173.1    -13.3         -19.2 / 71.4
   FF      17.6     142.8 / 207.6 / 297.6              154.9     -0.2         -43.9 / 20.5

   part-route-03 (50 um band): spread 200.7 ps at SS, mean 255.4 ps
