part-route-05: the partition routed with channel clock entries
==============================================================

part-cts-07's database (part-route-04's placement, channel clock entries) through detailed routing and the final
stage at 8 threads, beside the top's build: ``make -C flow BLOCK=hsr_part NUM_CORES=8 detail-route final`` (build
folder ``build/exp_cts_a``, now ``build/hsr_part``).

Route
-----

.. code-block:: text

   router passes 0 to 6     24,673 / 10,736 / 10,378 / 6,101 / 4,761 / 4,302 / 4,067 violations, 103 minutes
   part-route-04            22,840 /  8,700 /  8,768 / 4,401 / 3,570 / 3,032 / 2,741
   violations by 10 um bin  (80, 70) 963, (100, 70) 855, (90, 80) 773, (90, 60) 382, (80, 80) 301, (30, 70) 239
   part-route-04            (80, 70) 867, (100, 70) 435, (90, 80) 378, (90, 70) 264, (30, 70) 257, (90, 60) 220

The violations grew by half, nearly all of it at the queue channel's mouth (x 80 to 110, y 60 to 90 um), where
part-cts-07 placed the queue channel's clock entry and its first tree buffers among the cells that already crowd it.
The depth channel's mouth has about as many as before (x 20 to 40 um, y 70 to 80 um: 379 against 376).

Sign-off (part-signoff-4, part-signoff-5)
-----------------------------------------

``signoff run signoff/hsr_part.toml -j 3 -D results=build/part_pre_eco --out build/signoff_pre/hsr_part`` on a copy
of the final files (53 minutes beside the two routes): SIGNOFF FAIL, 20 checks pass; routing, ir, drc, lvs, slack,
clocks and electrical open on their rows; record fails because the run was not recorded (its figures differ from
part-signoff-3's). part-signoff-5 is the same run on the same files with ``--record`` and the default folder
(``-j 6``, 24 minutes beside the top's route): SIGNOFF OPEN, 20 pass, the same seven open on their rows, and the
same figures. The clock report on its extraction (``make -f flow/checks.mk check-clocks-part
CHECK_OUT=build/checks8``, with ``CHECK_SIGNOFF`` naming this run's folder):

.. code-block:: text

   figure                               part-signoff-3 (part-route-04)     part-signoff-4 (part-route-05)
   setup at SS                          -102.2 ps, 303 endpoints           -115.8 ps, 393 endpoints
   hold at FF                           -81.3 ps, 2,253 endpoints          -19.9 ps, 31 endpoints
   clock slew at TT over 60 ps          305.3 ps on 57 pins                114.8 ps on 3 pins
   port skew at SS (limit 50 ps)        95.1 ps, fail                      15.1 ps, pass
   flop latency at SS min / mean / max  239.9 / 308.2 / 408.8 ps           311.1 / 348.0 / 389.9 ps
   sink spread at SS / FF               173.1 / 154.9 ps                   90.5 / 64.5 ps (flops alone 78.8 ps at SS)
   SRAM offset at SS                    -13.3 ps                           -13.5 ps
   port hold at SS, inputs / outputs    -19.2 / 71.4 ps                    47.3 / 100.6 ps
   router markers, shorts               2,735, 702                         4,050, 984
   LVS shorts                           124                                179
   DRC markers (37 of 182 windows)      237                                314
   signal slew over 320 ps at SS        129 pins                           184 pins
   power (workload, TT)                 105.29 mW                          106.51 mW
   IR drop VDD / VSS                    1.06 / 0.91%                       1.06 / 0.91%

The clock tree is the better one on every clock figure: the spread halves, the clock slew is over its limit on 3
pins instead of 57, port skew passes, and hold falls to a quarter. The spread is still above the 35 ps budget, and
above the 64 ps that global-route parasitics gave. Setup is 14 ps worse, and the router's violations grew at the
queue channel's mouth.

ECO
---

``make -C flow BLOCK=hsr_part NUM_CORES=6 eco`` with the retry on DRT-1231 and the touching-neighbour reach: before
it, setup -115.8 ps and hold -19.9 ps on the final extraction; the repair took setup to +0.4 ps (117 buffers, 240
cells resized) and hold to +10.0 ps with its margin (36 hold buffers); 715 nets of the 337 new or resized cells
and 2,418 nets of the 1,402 cells touching them were routed again. The router passed four passes without DRT-1231
(33,052 / 12,221 / 10,823 / 9,679 violations) at about 15 minutes a pass beside the top's route, and was stopped
for time in its fifth; no database was written, and sign-off and the top use the routed database as it is.
