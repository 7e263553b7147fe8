top-route-5: the top rebuilt on the partition's final views, routed to GDS
=========================================================================

The top of top-route-4 was placed and routed on the partition's clock-tree LEF, whose pins had since moved (the pin
placer followed each placement of the partition), and its scan outputs carried the tie-buffer fight that
top-signoff-1 found. This run rebuilt the top from synthesis on the views of part-route-03's final database, with
the partition's pins frozen at those places (``pin_placement.tcl``), the scan outputs driven by their own buffers,
BUFx4 as the clock balance's slow leaf step, a 20% slew margin in repair and the router run to pass 6.

Run
---

``make -C flow BLOCK=hsr_top NUM_CORES=8 synth floorplan place cts grt detail-route final`` in ``build/hsr_top``
(the first two starts stopped in placement on the scan-out buffer, which an earlier state of ``scan.tcl`` marked
don't-touch: ODB-0369, then RSZ-3006; the mark is gone), then ``make -C flow BLOCK=hsr_top routed-image``.

.. code-block:: text

   stage                   minutes   result
   place (gp, resize)      4 + 2     scan: chain 0 on clk 6,283 flops, chain 1 on ring_clk 77 flops, each
                                     scan_out through scan_out_buffer_<chain>
   clock tree              9         clk: partition pins 226.4 to 228.5 ps, own sinks 469.7 to 491.5 ps against
                                     a target of 477.0 ps (pins plus the final view's latency); ring_clk: pins
                                     249.7 to 269.5 ps; 5,553 hold buffers
   global route            10        no overflow, 517,162 um; 7 buffers, 102 hold buffers; flow WNS -124.8 ps
                                     (scan_en into partition 4, a path that the flow's single SDC times at 1 ns
                                     and sign-off only in shift mode)
   detailed route          94        violations after passes 0 to 6: 12,365 / 1,504 / 754 / 103 / 20 / 12 / 12
                                     (8 threads, 12.1 GB)
   final                   7         flow report: setup -18.2 ps (scan_en again), hold +1.4 ps;
                                     the flow's own IR analysis 14.4 mV worst

The 12 violations left are metal spacing on M3 (one on M2) between the supply's via stacks and signal wires, eight
of them on ``scan_en_leaf_net_*`` nets. The GDS merges the partition's layout of part-route-03. The picture
``doc/images/hsr_top_routed.png`` is the final report's routing view.

Hold buffers are 8.39% of the top's cell area (targets.py on ``6_final.odb``), against 10.1% at top-grt-4.
