top-route-6: the top on the 60 um-band partition, routed beside it
===================================================================

The top of the committed floorplan (die 412 x 320.50 um) was built while the partition of part-route-04 was still
being routed: it was placed, given its clock trunks and balance, and routed on the views of the partition's
clock-tree database (part-grt-10's ``4_cts.odb``, the database whose pins ``pin_placement.tcl`` holds), and its
final report and GDS were made once the partition's GDS existed. The grid's M2-to-M7 stacks take the cut pitch of
the partition grid.

Run
---

``HSR_PART_SOURCE=<part-grt-10 results> flow/hsr_top/part_views.sh 4_cts``, then
``make -C flow BLOCK=hsr_top NUM_CORES=8 synth floorplan place cts grt``, ``detail-route`` and ``final``.

.. code-block:: text

   stage                   minutes   result
   place                   7         scan chains and scan-out buffers as in top-route-5
   clock tree              11        clk: partition pins 239.2 to 241.2 ps, own sinks 506.2 to 523.2 ps (mean
                                     514.0) against a target of 514.3 ps (pins plus the tree-stage view's
                                     latency); ring_clk: pins 271.5 to 278.6 ps, own sinks 324.8 to 337.1 ps
                                     against 330.7 ps; 6,756 hold buffers
   global route            13        no overflow, 512,642 um; flow WNS -160.9 ps at gen_part[4].u_part/scan_en
                                     (a path that the flow's single SDC times at 1 ns and sign-off only in shift)
   detailed route          111       violations after passes 0 to 6: 13,535 / 2,109 / 1,900 / 194 / 38 / 18 /
                                     16 (8 threads, sharing the cores with part-route-04's router)
   final                   7         flow report: setup -42.0 ps (TNS -72.1 ps); the flow's own IR analysis
                                     15.4 mV on VDD, 14.2 mV on VSS

The grid's V6 cuts now stand at least 48 nm apart (an odb count over the floorplan database: 14,300 arrays with two
or more V6 cuts, none under 45 nm), where the stacks of top-route-5 had 10,692 arrays at 34 nm.

The tree-stage view against the final one
-----------------------------------------

The views of part-route-04's final database (``part_views.sh 6_final``, with its SPEF) give the partition a clock
tree path of 235.8 to 409.8 ps at SS (rise), where the tree-stage view gave 222.4 to 274.1 ps: the routed tree's
upper levels detour through the band (part-route-04). The top's registers were balanced to the tree-stage figure.

ECO
---

``make -C flow BLOCK=hsr_top eco`` on the final views, hold only (``HSR_ECO_REPAIR``): before it, setup -30.6 ps and
hold -55.8 ps over 319 endpoints (total -103.9 ps), worst at ``gen_part[0].u_part/scan_in[0]``. The repair inserted
297 hold buffers in 40 seconds and took the total only to -100.0 ps, with the worst endpoint unchanged. With the
1 um neighbourhood 310 cells changed, 7,235 cells lay within reach and 10,507 more nets were to be routed again; the
router's first pass was stopped for time at 30%, and no repaired database was written. top-signoff-3 reads the
routed database as the final stage left it, with the final views.

The picture ``doc/images/hsr_top_routed.png`` is the final report's routing view.
