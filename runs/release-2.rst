release-2: both levels again after the tile-map repair
=====================================================

The tile map of ``hsr_dist`` freed an entry at the partition's ``tile_done`` pulse, which rises when the tile-done
request leaves the partition's output buffer. A new pass of the same address could then take a partition further
east on the row chain, or in the other row, and send requests ahead of the earlier pass's tile-done request. Port 0
also won every contest for one address, so port 1 could wait for any number of port 0's passes. The repair (commits
dbb8908 and 7be62f3) changes ``hsr_dist``, ``hsr_shade_out`` and ``hsr_top``, all top logic:

* ``hsr_shade_out`` reports each tile-done request transferred on a shade port with its tile address, one cycle
  after the transfer is seen.
* A map entry, and with it its partition, is freed once both the ``tile_done`` pulse and that transfer have been
  seen, in either order.
* Four bits keep the arrival order between the two ports' head and skid registers. Of two blocks of one address
  that no entry holds, the one taken first allocates (port 0 on a tie), and a head also yields to an older block of
  its tile in the other port's skid register.

The bench gained ``test=pass_order`` and ``test=port_order`` and an order check in every run. Both runs fail on the
RTL before the repair:

.. code-block:: text

   tile 2cb9: punch-through request for block 23 of the pass taken on rast0 in cycle 610 left on shd0 before the
   tile-done of the pass taken on rast0 in cycle 390
   tile 1375: the pass taken on rast1 in cycle 277 sent its tile-done in cycle 584, but rast0's third pass sent its
   first request in cycle 340
   tile 0222: final request for block 7 of the pass taken on rast1 in cycle 906 left on shd0 before the tile-done
   of the pass taken on rast0 in cycle 901

The last line is from dbb8908, whose map compared the two heads only, and 7be62f3 repaired it. A copy of 7be62f3
without the skid term of port 0 fails the mirrored case
(``tile 0888: final request for block 7 of the pass taken on rast0 in cycle 2886 left on shd0 before the tile-done
of the pass taken on rast1 in cycle 2881``).

Throughput, ``make throughput`` on 7be62f3 (the workload run on the vectors of seeds 1 to 8, six partitions):

======  ======  ======  ======  ======  ======  ======  ======  ======
seed    1       2       3       4       5       6       7       8
======  ======  ======  ======  ======  ======  ======  ======  ======
before  1.9095
after   1.9027  1.8891  1.8706  1.9510  1.8660  1.9168  1.9112  1.8571
======  ======  ======  ======  ======  ======  ======  ======  ======

The mean is 1.896 (1.857 to 1.951). Seed 1 lost 0.007 because a partition is now held until its tile-done request
has left on its port, a few cycles after ``tile_done``. The single-tile run gives 1.9217 (1.9253 before).

Build
-----

``make build-hsr_part FLOW_JOBS=8`` on a new clone of main at 0806dd5, with an empty HOME, started at 15:04. The
partition's RTL is unchanged, and ``scripts/stage.sh`` now keys a partition step on the partition's own files only,
so the clone was pulled to the repaired RTL while the partition built without touching its steps. Synthesis to the
final report took 28 minutes. The ECO read setup -8.4 ps and hold -9.9 ps, trimmed the clock (431 and then 439
buffers resized, the median flop at 265.7 ps from the clock port), changed 561 cells and routed 908 nets of new or
resized cells and 4,066 around them. Its first route try stopped on DRT-1231 at
``u_input/gen_entry[7].stored[173]/SE``, a scan pin of an unchanged register, and the second ended with 0 violations
in 7 passes. Views and the top's abstracts followed by 16:00.

``make build-hsr_top`` (14 threads) on the clone at 7be62f3 followed: synthesis to global route in 13 minutes, the
tree putting the partition pins at 232.1 to 234.4 ps at SS, and detailed route in 43 minutes (beside the partition's
sign-off and a CI run) to 0 violations in 31 passes (12149 / 2276 / 1572 / 142 / 23 / 17 / 17 / 2 ... / 1 ... / 0).

The partition's sign-off (``signoff run signoff/hsr_part.toml -j 1 --record``, 16:48 to 18:05, beside the top's
build) failed on electrical alone, with setup +16.0 ps and hold +5.3 ps:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 53 pins over; worst u_input/_08565_/C 0.3817 ns (at most 0.32)
   SIGNOFF FAIL hsr_part (not signed off): 27 passed; failed: electrical

The 53 pins are the loads of one net, ``u_input/_02422_``, a select driven by an ``INVx13`` to 97 pins. The slew
is 0.38 ns at every corner, so the routed wire sets it. The first ECO round found 9 slew violations on its
estimate and this net was not among them, while its route is among those that the round routed again. Release 1's
partition, from the same flow, passed. The partition now takes a last ECO round of its own on the first round's
routed database and extraction, as the top does (``part-eco-fix``: slew, hold and setup, no clock sizing). It
inserted 3 slew buffers and 29 hold buffers (43 cells changed), its first route try stopped on DRT-1231 at
``u_output/gen_entry[1].stored[13]/SE`` and the second ended with 0 violations, from 18:19 to 18:34.

The top had been laid out on the abstract written after the partition's first round. The abstract's outline and
pins do not change in an ECO round, so the top kept its layout, and ``make signoff`` now writes the partition's
views and the GDS merged into the top's again from the final partition after the top's last round
(``part-final-abstract``, ``top-gds``), before the top's views and sign-off.

The top's three ECO rounds, each routed to 0 violations on its first try, with no DRT-1231:

=================  =================  ==============================================  =========================
round              before (flow SDC)  repairs                                         route passes
=================  =================  ==============================================  =========================
``top-eco``        setup +33.1 ps,    clock trim (569 and 689 buffers resized, flops  16, 17,202 to 0
                   hold +3.4 ps       aimed at 461.5 ps), 62 slew buffers, 159 hold   (16:59 to 17:41)
                                      buffers; 923 cells, 5,519 nets around them
``top-eco-hold``   setup +11.9 ps,    clock trim (212 and 414 resized), 39 hold       14, 16,409 to 0
                   hold +4.3 ps       buffers; 454 cells, 3,386 nets around them     (17:41 to 18:23)
``top-eco-fix``    setup +20.1 ps,    10 slew buffers, setup under case analysis      14, 4,822 to 0
                   hold +7.1 ps       +31.4 ps (nothing to repair), 26 hold buffers   (18:23 to 18:53)
=================  =================  ==============================================  =========================

Sign-off and own scripts on the partition after part-eco-fix
------------------------------------------------------------

The partition's sign-off again (``-j 4``, 18:50 to 19:06) still failed on electrical alone, on the same 53 pins at
382 ps, with setup +14.7 ps and hold +9.1 ps. The top's sign-off (``-j 14``, 19:08 to 19:23) on the final views of
that partition:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 469 s
           note: nothing fails under the pending row hsr_top:ir in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          7 of 7 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1352 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hsr_part: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL hsr_top (not signed off): 27 passed; failed: levels; open: goals
   setup_slack_ns=0.027589 hold_slack_ns=0.008839 ir_drop_pct=1.1227 clock_latency_ns=0.4300

The levels check fails only because the partition's own run did not pass. Sign-off's IR figure of the top is now
1.12% on VDD and 0.91% on VSS, within 2.0%, where release 1 read 11.0% under the same version, so the 'tool:' row
``hsr_top:ir`` was taken out of ``signoff/pending``.

The own scripts on these databases:

================================  ==========================================  ========
script                            result                                      verdict
================================  ==========================================  ========
``check-xprop``, ``check-scan``   four-state runs and the scan flush           PASS
``check-clocks`` partition        latency 224.8 ps SS (flops), 136.3 ps FF,    PASS
                                  spread 42.8 ps SS
``check-clocks`` top, slow        insertion 477.9 ps, skew 109.5 ps derated    FAIL
``check-ir-top``                  1.62% VDD, 1.65% VSS                         PASS
``check-targets``                 channels 9.98 um, hold buffers 3.68% /       PASS
                                  4.73% / 3.82%, SLVT 16.89% / 0% / 14.61%,
                                  IR per rail 2.39% / 2.38%
``check-flat``                    SS func setup -5.4 ps (``scan_in[10]`` to    FAIL
                                  ``gen_part[4]``), FF hold +4.8 ps, shift
                                  met at both corners
``check-positions``               the top's FF clock report is missing,        FAIL
                                  since ``check-clocks`` stopped at SS
================================  ==========================================  ========

The skew is set by the top's own flops: they span 386.7 to 455.1 ps at SS, against partition sinks up to 477.9 ps
(release 1: 86.3 ps). The first ECO round's trim aimed the top's flops at 461.5 ps and left about one in a hundred
below 413 ps. Flat setup misses on the same kind of path as in release 1, a scan input port into a partition's
first chain register in func mode.

The partition's slew
--------------------

A round against the partition's SDC with ``set_max_transition 320`` on every pin (``part-eco-slew``, 19:13) reported
the net (RSZ-0034, 1 slew violation) and inserted or resized nothing, and a trial on a copy of the database with no
cell locked did the same, so the round was stopped before its route and taken out of the Makefile. The same trial
with ``set_max_fanout 90`` split seven nets with 11 buffers, and the net's far loads read 25 ps on the estimate.
``part-eco-fanout`` makes that round on the routed partition: 11 buffers, 3 hold buffers, 15 cells changed and 150
nets around them routed again, 0 violations on the first try (19:42 to 19:52). The partition's views, the top's
final abstract and merged GDS and the top's views were then written again, and both levels signed off again.

The four-state simulation of the RTL (``check-xprop``) failed before it started: Icarus Verilog 13 does not
elaborate ``return stored[source0[0]][source1[0]];`` in the function ``ordered`` of the repaired ``hsr_dist``
(``rtl/hsr_dist.sv:132: error: Array index expressions must be constant here``). Verilator, Yosys and the sign-off
command read it, and the four-state simulation of the synthesized netlists passed (``XPROP PASS``). The bad-input
case ``xprop_unknown_credit`` of ``make check-bad-scripts`` failed for the same reason, which the script reports as a
failure for another reason, so that target failed too. The index is left as it is in this release, because the top
is laid out on this RTL.

The partition's sign-off after ``part-eco-fanout`` (``-j 4``, 20:00 to 20:26) was far worse:

.. code-block:: text

   FAIL  slack        setup/func/SS -0.093284 ns, req_ready to u_output/gen_entry[3].stored[22]/D; 95 of 15676 endpoints miss
   FAIL  electrical   slew/func/SS: 455 pins over; worst u_input/_07664_/A 0.5146 ns (at most 0.32)
   SIGNOFF FAIL hsr_part (not signed off): 26 passed; failed: slack, electrical

The round was taken out of the Makefile again, the clone's partition was put back to the database of
``part-eco-fix`` (its ``6_final_pre_eco`` files), and the top's sign-off that had started on the fanout round's
views was stopped. The release's figures are those of the partition after ``part-eco-fix`` and of the top's
sign-off on its views (above). Not run on that final state again: the partition's views and the top's merged GDS
were last written from the fanout round's database, and the own scripts ran once, on the ``part-eco-fix``
partition, before the fanout round.

Before and after
----------------

=====================================  ============================  ============================
figure                                 release 1 (RTL 1c51c7e)       release 2 (RTL 7be62f3)
=====================================  ============================  ============================
partition sign-off                     PASS, +19.5 / +9.2 ps         FAIL electrical (one net), +14.7 / +9.1 ps
top sign-off                           OPEN (IR tool row, goals)     FAIL levels, goals open; +27.6 / +8.8 ps
top IR at sign-off                     11.0%                         1.12% VDD, 0.91% VSS
flat setup at SS func                  -5.9 ps                       -5.4 ps
skew across the levels                 86.3 ps                       109.5 ps
partition sink spread at SS            44.2 ps                       42.8 ps
workload throughput, seed 1            1.9095                        1.9027 (1.896 over seeds 1 to 8)
=====================================  ============================  ============================

What the next build needs: a slew limit on every pin (and a fanout limit) in the partition's SDC from placement on,
so that the select net is buffered before routing; a trim of the top's early flops; and an index in ``hsr_dist``
that Icarus Verilog elaborates. Each of these changes files that every stage reads, so both levels are built again.
