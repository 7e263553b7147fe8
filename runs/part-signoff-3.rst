part-signoff-3: the sign-off command on the 60 um-band partition
=================================================================

``signoff run signoff/hsr_part.toml -j 6 --record --out build/signoff/hsr_part`` on the databases of part-route-04
(``6_final.odb``, ``6_final.gds``, ``1_2_yosys.v``), the route stage's layout without an ECO, with the pending list
of part-signoff-2. It took 26 minutes. The verdict: SIGNOFF OPEN, 20 checks pass; routing, ir, drc, lvs, slack,
clocks and electrical fail only on their pending rows, which now carry the figures below.

.. code-block:: text

   check       part-signoff-3 (60 um band)                          part-signoff-2 (50 um band)
   slack       setup -102.2 ps at SS, 303 of 15,676 endpoints;      setup -510.2 ps, 1,890 endpoints;
               met at TT and FF                                     -227.5 TT, -83.9 FF
               hold -81.3 ps at FF (2,253 endpoints), -62.3 TT,     hold -113.6 FF, -79.1 TT, -52.5 SS
               -40.3 SS
   electrical  slew over 320 ps on 129 pins at SS, worst 456.1 ps    1,194 pins, worst 1.014 ns; 2 outputs
               (clkbuf_leaf_53_clk/A); capacitance met              over their capacitance
   clocks      clock slew 305.3 ps at TT on 57 of 7,086 pins;       203.5 ps on 27 pins; port skew 95.4 ps
               port skew 95.1 ps at SS at 1 of 926 port registers   at 30 of 927
   routing     2,735 router-check markers, 702 traced shorts        16,286 markers, 3,811 shorts
   drc         237 deck markers in 7 rules (37 of 182 windows)      1,505 in 9 rules
   lvs         124 shorts, VDD to VSS among them                    120 shorts
   ir          1.06% VDD, 0.91% VSS against 0.5%                    the same

Figures written to ``runs/signoff.csv`` by ``--record``: setup slack -102.2 ps, hold slack -81.3 ps, power
105.3 mW, wire 376,830 um, cell area 5,402.7 um2, die 16,128 um2, 31,718 timed endpoints, 28,153 cells at
synthesis.

Reading: the wider band took setup from -510 to -102 ps and the routing markers from 16,286 to 2,735, and the
misses are now local: every routing, DRC and LVS marker lies at the two channel mouths (part-route-04), and the
worst slews and the clock slew are on tree nets that cross the register-file columns. The DRC deck judged a sample
of windows (the command's note), so its count is not the whole die's.
