release-1: make signoff from a clean checkout
=============================================

``make signoff FLOW_JOBS=8`` on a clean clone, with an empty HOME: both levels to GDS with their ECO stages and
views, the sign-off command on each level, the own scripts and their bad inputs. The partition builds at 8 threads,
the top at 14 beside the partition's sign-off at 1, and the top's sign-off at 14 (the Makefile's ``TOP_JOBS`` and
``PART_SIGNOFF_JOBS``). Each stage is a step of ``scripts/stage.sh``, so the run goes on from its last finished step
when it is started again in the same clone.

First start (commit 29401da)
----------------------------

The partition's stages to the final report ran in 64 minutes. Its ECO repaired 558 cells, and its route then
stopped three times on DRT-1231, each time at a scan pin of a flop beside the new cells. The ECO freed the named
cell's nets and routed again in the same session, as it had done since part-route-04. The router did not read the
database again on those tries (its log has no "Reading design" after the first), and the last try ended at 4,684
violations that no pass changed:

.. code-block:: text

   route try 1 stopped with DRT-1231 at u_depth_test/read_depths\[128\]$_DFF_P_/SE
   route try 2 stopped with DRT-1231 at u_scoreboard/gen_block\[14\].pending_bits\[5\]$_DFF_P_/SI
   route try 3 stopped with DRT-1231 at u_resolver/phase\[4\]$_DFF_P_/SE
   try 4:  16696 / 5426 / 5181 / 4699 / 4684 (x60) violations
           1759 shorts, 1830 end-of-line keep-outs, 484 spacing, spread over the whole partition

The ECO stage still ended with status 0 and put this database in place of the final one, because nothing read the
router's count. The run was stopped there.

Fixes, committed as 90e1337:

* Each route try of the ECO runs in a session of its own (``flow/common/eco_route.tcl``) from a database written
  after the incremental global route, which holds the guides, with the cells named by earlier tries freed.
* A route that leaves a violation fails the ECO stage, so a broken database never replaces the final one.
* The ECO scripts are a scope of their own in ``scripts/stage.sh``, and global and detailed routing are separate
  steps, so that a change to the ECO or a stop during detailed routing costs less of the run.

The same ECO run again from the first start's routed partition (``make -C flow BLOCK=hsr_part WORK=build/eco_test
NUM_CORES=6 eco``) made the same 558 repairs. Its second try, now in a session of its own, read 12,023 and 747
violations after the first two passes, where the same try in one session had read 15,333 and 4,067.

Second start (commit 90e1337)
-----------------------------

Started on a new clone at 09:22.
Started on a new clone of 90e1337 (pulled to f8123b6 before the partition's ECO; the two commits differ only in
the Makefile's thread counts and records, which no stage before it reads). The partition's stages ran in 84 minutes
to the final report; its ECO (558 cells) routed on the first try, in a session of its own, to 0 violations in 18
passes. ``signoff run signoff/hsr_part.toml -j 1 --record`` on it, beside the top's build:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS hsr_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.010453 hold_slack_ns=0.004193 cell_area_um2=5184.2 power_mw=102.6

The top's stages to global route followed, and its detailed route ended with 0 violations after 19 passes
(11232 / 1952 / 1529 / 150 / 35 / ... / 0). The session ended there: the top's final report, its two ECO rounds, its
views, its sign-off and the own scripts have not run yet. Started again in the same clone with the same command,
the run keeps every recorded step and goes on from the first one not recorded. The
top's detailed route had not yet written its database and record when the session ended, so it runs again.

The violation check of the ECO route was fed a route bounded at one pass (``DETAILED_ROUTE_END_ITERATION=1`` on the
ECO test's pre-route database) and failed as it must:
``[ERROR FLW-0941] eco_route.tcl: 737 violations left after the route``.

Third start (same clone, f8123b6, then abec6ba)
-----------------------------------------------

Started again with the same command; every recorded step was kept. The top's detailed route ran again, 59 minutes
at 14 threads, to 0 violations in 19 passes (11232 / 1952 / 1529 / 150 / 35 / 24 / 23 / 23 / 4 / 4 / 4 / 2 / 2 /
1 (x5) / 0), the same sequence as in the second start, and the final report followed in 6 minutes.

The top's first ECO round then read setup +1.0 ps and hold +6.0 ps on the flow's extraction, trimmed the clock
(partition pins' mean 221.5 ps with the derates, the top's flops aimed 236 ps behind it), inserted 78 buffers for
slew and 112 hold buffers for 109 endpoints, and routed 917 nets of new or resized cells and 3,731 nets around them
again. Two route tries stopped on DRT-1231 at scan pins of spine-station flops beside new cells; the third, in a
session of its own with those flops' nets freed too, ended with 0 violations (12303 / 985 / 733 / 88 / 15 / 13 /
13 / 1 ... / 0). The stage then failed:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../hsr_top/results/asap7/hsr_top/eco//6_final.def (errno=2) in Layout.read
   make[4]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1

``make signoff`` built the top inside ``make -k -j2`` beside the partition's sign-off, and the flow's ECO target
names the final report and the GDS merge in one call of the flow's make, which inherited the jobserver and ran the
two side by side; the merge read the report's DEF before the report had written it. The partition's ECO, built
outside the ``-j2``, never met this. The ECO's own database and route were sound; the base variant's final files
were not replaced, since the copy comes only after both targets pass, and the step was not recorded.

Fix, commit abec6ba (branch ``release-1``, f8123b6 with the Makefile alone changed, so that every recorded step's
inputs stay the same): ``make signoff`` builds each level in a make of its own at ``-j1`` and runs the partition's
sign-off beside the top's build as a shell job. On main the flow's own calls of ORFS also run at ``-j1`` (d280d18),
for the next build. The clone was moved to abec6ba and the run started again at 16:28; the top's ECO runs from its
start.

The top's ECO ran again from its start in the moved clone and took the same course: the same repairs, route tries 1
and 2 stopped on DRT-1231 at the same two flops, and try 3 ended with 0 violations at about 18:50, 2 h 20 min after
the step began, of which the two stopped tries took 55 minutes. Its final report was running when this record was
written; the second ECO round (hold), the top's views, its sign-off, the own scripts and their bad inputs follow in
the same clone, and the release record is completed from them.

The top's second ECO round (hold) then read setup +9.2 ps and hold +5.6 ps before its repairs, inserted 27 hold
buffers, routed 291 nets of new cells and 1,483 around them on the first try, and the top's views followed. The
clone, with the branch ``release-1`` and its commit abec6ba, was lost with the machine before the top's sign-off
ran, so no sign-off of the top and none of the own scripts came from these starts.

Fourth start (commit 9eb56eb on main, a new clone)
--------------------------------------------------

Started at 21:17 on a new clone of main at 9eb56eb, with the same command (``make signoff FLOW_JOBS=8``, empty
HOME). The release is now built from a commit on main. Its files differ from f8123b6's, which the earlier starts
built, in the root Makefile (each level at ``-j1``, the fix above), the flow's Makefile (ORFS at ``-j1``) and
``flow/common/clock_trim.tcl``, which only the ECO steps read: the split buffer of a clock leaf goes to the mean of
the pins it drives (part-clock-2), and the top's partition pin buffers also try RVT sizes and aim within 1 ps
(clock-7). The partition's stages to its final report read the same files as before and are expected to repeat the
second start's figures; the partition's ECO and every step after it are new.

This machine ran the partition's stages much faster than the earlier starts' (steps of ``scripts/stage.sh``, times
of their records): synthesis to placement in 6 minutes (21:23), the tree and global route by 21:32, detailed route
by 21:47 and the final report by 21:50. The partition's ECO read setup -4.1 ps and hold -6.2 ps on the flow's
extraction, trimmed the clock (389 and then 391 buffers resized, the median flop at 267.2 ps from the clock port),
inserted 15 buffers for slew and 112 hold buffers, and routed 866 nets of new or resized cells and 3,792 around them
to 0 violations on its first try, in 7 passes (11170 / 654 / 398 / 4 / 1 / 1 / 0), ending at 22:06. Its views and
the abstracts for the top followed by 22:10.

``signoff run signoff/hsr_part.toml -j 1 --record`` on it, beside the top's build, ended at about 23:20:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2525 s
   PASS  clocks       16 of 16 items passed, 2915 s
   PASS  ir           2 of 2 items passed, 3467 s
   PASS  drc          3 of 3 items passed, 3753 s
   PASS  mutants      2 of 2 items passed, 4261 s
   SIGNOFF PASS hsr_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.019451 hold_slack_ns=0.009169 cell_area_um2=5178.5 power_mw=102.61 ir_drop_pct=0.772
   clock_latency_ns=0.2457 clock_slew_ps=57.9

Its lock item is not applicable because the clone had no lock beside it; ``signoff lock`` in the clone then read
``LOCK PASS`` (0 of 2 locked files missing or changed), and the lock was placed beside the clone before the top's
sign-off.

The own clock report on this partition and its SS extraction (``scripts/clock_report.tcl``, run by hand ahead of
the own scripts, which run it again):

.. code-block:: text

   latency clk flop count 7013 min 214.6 max 237.0 mean 225.5
   latency clk sram count 22 min 192.8 max 215.9 mean 205.9
   spread clk 44.2
   sram_offset clk -19.6

The mean latency, 225.5 ps, is within the published 225.0 ps and its 10 ps. The spread is 44.2 ps against 35 ps
(release-1's partition of the earlier starts: 43.4 ps). The split fix took the two SRAM clock pins off the
buffers placed at the SRAMs' corners, yet the SRAM clock pins still span 23.1 ps among themselves and the flops
22.4 ps, so ``partition_spread`` stays a listed miss.

The top's stages followed on the partition's abstracts: synthesis by 22:11, floorplan 22:12, placement 22:18, the
tree 22:22, global route 22:26, and detailed route by 23:01, 35 minutes at 14 threads, to 0 violations. The final
report ended at 23:05.

The top's first ECO round read setup +8.0 ps and hold +0.4 ps on the flow's extraction. Its clock trim aimed the
top's flops at 422.2 ps from the clock port, 236 ps behind the partition pins' mean (186.2 ps), and resized 372 and
then 414 buffers; the slew repair inserted 55 buffers on 47 nets; setup under functional case analysis read
+3.8 ps and +22.0 ps after its repair; the hold repair inserted 180 hold buffers. 1,002 nets of new or resized cells
and 3,625 nets around them were routed again. Route tries 1 and 2 stopped on DRT-1231, each about 20 minutes in,
after their second pass (11,632 and 1,053 violations; 11,634 and 1,062), at scan inputs of flops that the repairs
had not touched (``gen_station[0].u_station/gen_part[1].gen_present.block_q[28]``, then
``u_dist/gen_entry[1].tile_q[13]``); try 3, with both flops' nets freed too, ended with 0 violations in 14 passes
(11636 / 1060 / 749 / 123 / 43 / 31 / 23 / 15 / 15 / 5 / 5 / 2 / 2 / 0). The step ended at 00:15, 70 minutes
after it began, of which the two stopped tries took about 40.

The second round (hold) read setup -18.8 ps and hold +5.1 ps on the flow's extraction. The setup figure is the
flow's SDC with ``scan_en`` and ``test_mode`` free, which times scan-enable paths at the functional period; this
round repairs hold only, and sign-off judges setup by mode. Its trim resized 166 and then 188 buffers, it inserted
30 hold buffers, and it routed 302 nets of new or resized cells and 1,630 around them to 0 violations on the first
try, in 10 passes (8210 / 915 / 604 / 87 / 18 / 14 / 14 / 2 / 1 / 0), ending at 00:49. The top's views were written
and read back by 00:52 (``VIEWS PASS``, 11 views).

``signoff run signoff/hsr_top.toml -j 14 --record`` on the top after its two ECO rounds, with the lock beside the
clone, ran from 00:52 to 01:21 (DRC the longest, 1,392 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   11 of 13 items passed, 84 s
   FAIL  slack        29 of 30 items passed, 86 s
   OPEN  ir           0 of 2 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  drc          3 of 3 items passed, 1392 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL hsr_top (not signed off): 25 passed; failed: slack, electrical; open: ir, goals
   setup_slack_ns=-0.019303 hold_slack_ns=0.008056 die 350.838 x 336.42 um, 29,564 cells placed, 0 router violations

The two failures:

* ``slew/func/SS`` and ``slew/shift/SS``: 26 pins over, 25 of them scan-enable pins of ``gen_station[2]``'s merge
  registers and ``u_kill_rx`` on one leaf of the scan-enable tree (``scan_en_leaf_15``, a BUFx8 driving 84 pins), up
  to 336.5 ps against 320 ps, and ``gen_part[4].u_part/scan_in[0]`` at 65.9 ps against the view's 60 ps. TT and FF
  pass (the same leaf at 297.2 ps at FF).
* ``setup/func/SS``: -19.3 ps from ``scan_in[10]`` to ``gen_part[4].u_part/scan_in[0]``, the partition's chain input
  across the die, timed in func against the port's 450 ps budget. A BUFx2 wire buffer on it drives 30 fF with a
  199 ps edge. The first round had read +22.0 ps under case analysis after its setup repair; the second round's
  route, which frees the wires of the nets around its cells, and its clock trim left it at -19.3 ps, and that round
  repairs hold only. Hold is met (+8.1 ps at FF).

``ir`` stays the 'tool:' row (sign-off 1.6d, unchanged: 11.0% by its point-load model), and ``goals`` the
throughput row (1.9095 against 1.95).

The own scripts followed in the same run (``make own-scripts``, then ``make check-bad-scripts``), and the run ended
at 02:11 with status 2, from the top's sign-off and two own scripts:

.. code-block:: text

   check-xprop, check-xprop-netlist        XPROP PASS (both)
   check-scan (partition, top)             FLUSH PASS (both)
   check-clocks, partition SS              spread clk 44.2, latency mean 225.5, sram_offset -19.6
   check-clocks, top SS                    partition pins late 185.1 .. 186.6, skew derated 86.3 (limit 100),
                                           insertion 435.5 (limit 600)
   check-clocks, top FF                    skew derated 58.7, insertion 273.1
   check-ir-top                            VDD 1.56 %, VSS 1.65 % (limit 2.0)
   check-targets                           TARGETS PASS: hold buffers partition 3.62 %, top 4.49 %, unit 3.74 %;
                                           SLVT partition 16.89 %, top 0 %, unit 14.68 %; channels 9.98 um;
                                           IR per rail 2.33 % VDD, 2.38 % VSS (limit 3)
   check-flat                              FAIL at SS func: setup -58.1 ps (TNS -66.2 ps), hold +26.6 ps;
                                           SS shift, FF func and FF shift pass (hold +5.0 ps at FF)
   check-positions                         FAIL: sink spread 44.2 ps at each position, and the flat setup miss
   check-bad-scripts                       every own script failed on its bad inputs

The flat setup misses are the two chain inputs that sign-off's setup item names too: ``scan_in[10]`` to
``gen_part[4]``'s first chain register (-58.1 ps) and ``scan_in[12]`` to ``gen_part[5]``'s (-8.0 ps), in func
against the ports' 450 ps budget. Flat timing reads the first 38.8 ps worse than sign-off does through the
partition's view, which times the pin for a sharp edge where the top delivers 65.9 ps. The partition pins'
arrival spread is met: 1.5 ps at SS in the clock report (limit 5 ps), from the trim's RVT sizes and 1 ps aim
(clock-7), where the adopted top had 8.0 ps; at FF the pins spread over 12.1 ps (flat). The hold buffers, 4.49%
of the top's cell area, come from the chains stitched along the tree (top-grt-8), where the adopted top had 9.70%.
The position table of this run is ``doc/positions.rst``.

Fifth start (commit b96dc94, same clone)
----------------------------------------

``make signoff`` gained a last ECO round of the top (``top-eco-fix``: slew, setup and hold, without sizing the
clock again) for the two sign-off failures above. The clone was moved to b96dc94, which differs from 9eb56eb only
in the root Makefile and in documents and records, and the run was started again at about 02:16; every step up to the
top's hold round was kept, and the new round, the top's views, its sign-off and the own scripts run again. A trial
of the same round on a copy of the top's database, at 4 threads, read setup -31.5 ps under functional case
analysis before its repair and +21.4 ps after it, inserted 6 slew buffers on 5 nets and 8 hold buffers, and
stopped on DRT-1231 on its first route try; it was stopped when the start above began, so no routed figure came
from it. Whether flat timing's chain-input miss closes with the round's 20 ps setup margin is not known yet.

The new round made the same repairs in the release clone at 14 threads as in the trial at 4 (6 slew buffers, setup
+21.4 ps under case analysis after its repair, 8 hold buffers, 17 new or resized cells, 31 and 152 nets routed
again), and its first route try stopped on DRT-1231 at the same pin,
``gen_station[1].u_station/gen_part[0].gen_present.block_q[196]/SE``, on the scan-enable leaf that the slew repair
split. Every DRT-1231 met in the ECO rounds so far names a scan pin (SE or SI) of a scan register that no repair
changed, on a net that the round routes again; freeing the nets of every register whose scan pin lies on such a net
before the first try is the next change to the ECO route, and is not made yet.

The second route try of the last round, with that register's nets freed, ended with 0 violations in 7 passes
(1079 / 374 / 318 / 8 / 10 / 4 / 0) at 02:40, the top's views were written and read back by 02:42, and
``signoff run signoff/hsr_top.toml -j 14 --record`` on the result ended at 02:59:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 994 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN hsr_top (not signed off): 27 passed; open: ir, goals
   setup_slack_ns=0.006581 hold_slack_ns=0.010021 cell_area_um2=4656.3 placed_cells=29578 clock_slew_ps=49.8
   slew/func/SS: 0 pins over; worst gen_part[5].u_part/blk_data[119] 48.0 ps (at most 60)

Every check of the top's sign-off passes but the 'tool:' IR row (11.0% by the point-load model) and the throughput
goal, both listed in the pending list. The own scripts on this top were running when this was written.

The own scripts on that top ended at about 03:55, and the run ended with status 2, from flat timing and the
position table:

.. code-block:: text

   check-xprop, check-xprop-netlist, check-scan   XPROP PASS, FLUSH PASS
   check-clocks, top SS                           skew derated 86.3 (limit 100), insertion 435.5 (limit 600)
   check-ir-top                                   VDD 1.56 %, VSS 1.65 %
   check-targets                                  TARGETS PASS (top hold buffers 4.50 %)
   check-flat                                     FAIL at SS func: setup -5.9 ps (one endpoint), hold +26.6 ps;
                                                  SS shift, FF func and FF shift pass (hold +5.0 ps at FF)
   check-positions                                FAIL: sink spread 44.2 ps at each position, and the flat miss
   check-bad-scripts                              every own script failed on its bad inputs

The last round closed ``scan_in[10]`` into ``gen_part[4]``; the flat miss left is ``scan_in[12]`` into
``gen_part[5]``'s first chain register, -5.9 ps, which sign-off through the partition's view passes. Release 1.0
therefore stands at: partition SIGNOFF PASS, top SIGNOFF OPEN with the 'tool:' IR row and the throughput goal, and
two own targets missed (the partition's sink spread, and flat setup on one chain input by 5.9 ps).
