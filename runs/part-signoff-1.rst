part-signoff-1: the sign-off command on the first routed partition
==================================================================

``signoff run signoff/hsr_part.toml -j 8 --out build/signoff/hsr_part`` on the databases of part-route-03
(``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``), with the pending list as it stood before the run: every
partition check, every mode and corner. It took 27 minutes. The verdict was SIGNOFF FAIL.

Fifteen checks failed only on their own pending row, which said that the check waited for routing; they now pass
and their rows are removed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna (the kit
has no antenna rules), power, corners, parasitics, sdc, constrained and exceptions. Lock, design, size, bench,
coverage and mutants passed; levels, goals, faults, rebuilt and frozen had nothing to judge.

The checks that fail on the layout, with their figures (each now a pending row with these figures):

.. code-block:: text

   slack       setup/func/SS  -510.2 ps  1,890 of 15,676 endpoints, u_feedback/commit_slot[3] -> u_input/issue_depths[147]
               setup TT -227.5 ps, FF -83.9 ps
               hold/func/FF   -113.6 ps  438 endpoints, u_depth_test/write_depths[114] -> u_depth2/macro/wdata_in[34]
               hold TT -79.1 ps, SS -52.5 ps (func and shift alike)
   electrical  slew over 320 ps on 1,194 pins at SS (worst 1.014 ns, crossing_503_drop2/A); 2 outputs over
               their capacitance; scan_out[0] and scan_out[1] without an output buffer
   clocks      port skew 95.4 ps at SS against 50 ps; clock slew 203.5 ps at TT against 60 ps on 27 pins
   routing     3,811 shorts; rule misses from the router's report, 16,286 in all
   drc         1,505 deck markers in 9 rules (M4.S.2 690, V4.S.1-2-3 267, M5.S.2 228, M4.AUX.3 146, ...)
   lvs         120 shorts, VDD to VSS among them
   ir          1.06% on VDD, 0.91% on VSS against 0.5% (7.4 mV at u_queue1's macro)
   record      runs/signoff.csv has no row for the partition

Main figures from ``report.json``: 28,153 synthesized cells, 34,157 placed cells, 5,382.5 um2 of cells and
2,902.6 um2 of macros on 14,891 um2 of die (58.1% utilization by sign-off's count), 393.6 mm of routed wire,
491,113 vias, 104.8 mW on the workload at SS (93.7 mW of it in the register files' typical-only views),
workload 1.9095 blocks per cycle.

The own scripts on the same data: the scan flush passes on the routed netlist (7,011 and 71 flops, 7,139 shift
cycles), and the clock report gives a mean latency of 255.4 ps at SS and 161.3 ps at FF with a sink spread of
200.7 and 170.3 ps.
