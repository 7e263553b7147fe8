Top on the registered-input RTL, to global and detailed route
=============================================================

The RTL of commit 1c51c7e takes every top input straight into a flop (``kill_valid``, ``kill_data`` and
``shdN_ready`` among them) and registers the partition's read ports and queue buses. The committed flow ran on it
from a clean ``build/hsr_top`` with ``make -C flow BLOCK=hsr_top NUM_CORES=4 synth floorplan place cts grt``, and
then ``detail-route``. The partition's routed views were not ready, so it enters by views of its clock-tree
database from the tree of part-cts-05 (``build/part3_c``, written by ``part_views.sh 4_cts``). Their clock-tree
path at SS is 186.1 to 242.5 ps, and the partition's own report on the new RTL gives a mean flop latency of
245.8 ps. The top is balanced to 242.5 ps.

Results
-------

Functional mode, SS for setup and clock arrivals, FF for hold; the clock figures are the mean of early and late
arrival, without derates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-5 (placement parasitics)
     - top-grt-4 (global-route parasitics)
   * - partition ``clk`` pins, SS
     - 249.5 to 251.9 ps
     - 254.2 to 262.7 ps
   * - partition ``clk`` pins, FF
     - 152.8 to 156.3 ps
     - 157.2 to 167.0 ps
   * - target of the top's registers (pin mean plus 242.5 ps)
     - 493.3 ps
     - 500.6 ps
   * - top registers (6,286), min / 5% / mean / 95% / max
     - 483.2 / 488.3 / 492.4 / 496.8 / 511.4 ps
     - 494.0 / 499.2 / 506.9 / 514.5 / 532.7 ps
   * - partition ``ring_clk`` pins
     - 261.0 to 277.2 ps
     - 271.5 to 288.9 ps
   * - top ring registers (79) against their target
     - 315.3 to 324.0 ps against 324.4 ps
     - 327.6 to 337.2 ps against 334.3 ps
   * - setup WNS / TNS
     - -116.2 / -162.6 ps
     - -10.5 / -15.8 ps
   * - hold WNS
     - +8.2 ps
     - +10.0 ps
   * - hold buffers (share of the top's cell area)
     - 6,605 (9.6%)
     - 7,003 (10.1%)
   * - cells and area of the top
     - 33,618, 5,011 um2
     - 34,160, 5,063 um2

Synthesis gave 20,956 cells and placement 24,161 (4,149 um2). Global route ended with no overflow (11.1% of the
resources, M4 the fullest at 26.9%), in 20 minutes with its repair. The only setup misses left at global route
are the clock scan chains of partitions 5 and 4, which run from ``scan_in[12]`` and ``scan_in[10]`` on the west
edge to the east partitions in functional mode (-10.5 ps), and ``scan_out[12]`` (-5.2 ps).

At placement parasitics 90% of the top's registers lie within 5 ps of the target at SS. At global route the
registers came out 6 ps later than the pins on average and the late tail grew to 32 ps, because the wires of the
leaf nets and delay buffers routed longer than estimated. The partition pins stay within 8.5 ps at SS and 9.8 ps at
FF. The ring clock's pins spread by 17.4 ps, over the 15 ps budget, because the balance only matches them to
within its 12 ps step for a pin buffer. The insertion to the latest partition flop is the pin arrival plus the
partition's 260.1 ps maximum, about 523 ps at SS before derates.

Detailed route
--------------

``make -C flow BLOCK=hsr_top NUM_CORES=4 detail-route`` on top-grt-4 took 8 minutes for pin access (every
partition pin reached, ``macroNoAp`` 0) and 53 minutes for the first pass, which ended with 12,881 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    225      0    117      0     82      0     25      0
   EOL                  0    402      0    172      0     82      0     26      0     16      0      0
   Metal Spacing        2    285      0    810      0    117      0    192      0    568      0      1
   Recheck             13   2325      0   1531      0    551      0     97      0     27      0      2
   Short                0   1194     50    287     28    181     17     71     13    168      5      7
   eolKeepOut           0   2094      0    468      0    470      0     69      0     91      0      0

Half of them are on M2 and a quarter on M3, the layers of the cells' own pin access, as the first pass of a
design of this density gives. M7, where the straps run, has 10, and M4 and M5, where the partitions' pins are,
about 1,900 together, so neither the straps nor the partitions' abstract is the cause of the count that
top-route-1 showed at 80% of its first pass (6,776). The run was stopped in its second pass for lack of time, so
the runtime of a whole detailed route and the markers left after it are still unknown. At the same speed it would
take about two hours at four threads. The next trial is to leave more room on M2 in the spine (a global-route
adjustment on M2 and M3, or a lower placement density there) and to compare the first pass's count.

Not done
--------

A finished detailed route, flat timing, the views of the routed partition (its global route had not passed at the
time), the top's final stage and GDS (which need the partition's GDS), and sign-off.
