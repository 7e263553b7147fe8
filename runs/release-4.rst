release-4: the top's three ECO rounds on the published partition latency
========================================================================

Release 3 signed off the partition but ran only the first of the top's three ECO rounds, and the position table
read two positions 0.3 and 0.4 ps outside the published latency, which was still release 2's partition's 225.0 ps.
Release 4 keeps release 3's RTL (c83270c) and partition, and changes:

* The published partition latency is release 3's routed partition, 234.8 ps at SS and 141.9 ps at FF from the clock
  pin to the mean flop (f971f6a), and the top's ECO places its own flops 246.5 ps behind the partition pins, that
  figure with the 5% late derate (236 ps before). The ring clock's offset is 63.3 ps (64 before).
* The interface and the specification state that either pass of a tile may go first where the block taken first
  stood behind another waiting block of its port (a94e81f). The RTL and the bench are unchanged.

Throughput is release 3's, since the RTL is the same: 1.896 blocks per cycle over seeds 1 to 8 (1.857 to 1.951) and
1.9027 on the bench's own run.

Build
-----

``make build-hsr_part`` and ``make build-hsr_top`` (``FLOW_JOBS=8``, ``TOP_JOBS=14``) on a new clone of main at
f971f6a with an empty HOME, with release 3's partition results and step records copied in. Every partition step was
kept from release 3 but the abstract, which ran again from the partition's final database. The partition's sign-off
ran at ``-j 1`` beside the top from 03:37 to 04:47.

A first try of the top was stopped in its first ECO round and its results deleted. The copy had left out
``build/hsr_top/part_views``, which the kept ``part-abstract`` step had written, so the top's synthesis wrote the
partition's views from its placed database (``flow/hsr_top/prerequisites.mk``) and the top was laid out on a
partition without a clock tree. Its ECO read setup -122.0 ps and the partition pins at 252.1 ps, against +15.5 ps
and 225.8 ps on the right views. ``make signoff`` would have done the same, because a kept step's record does not
show whether its outputs are still there.

Top
---

The top ran from the partition's abstract: synthesis from 04:33, global route by 04:47, detailed route with 0
violations by 05:21 and the final report by 05:26. Its three ECO rounds (figures from the flow's own extraction; the
flow's SDC leaves ``scan_en`` free, so its setup figures outside the case-analysed repair include scan-enable paths
at the functional period):

======================  ====================  ===========================================  =================
round                   before                repairs                                      route
======================  ====================  ===========================================  =================
``top-eco`` 05:26       setup +15.5 ps,       clock trim (flops to 462.4 .. 475.2 ps,      first try, 0
                        hold +5.9 ps          p1 to p99, target 472.3 ps); 50 slew         violations
                                              buffers; setup +8.8 to +29.7 ps under case;
                                              132 hold buffers; 524 cells changed
``top-eco-hold`` 05:59  hold +3.6 ps          49 hold buffers; 296 cells changed           DRT-1231 at a
                                                                                           station flop's SI,
                                                                                           second try clean
``top-eco-fix`` 06:50   hold +8.2 ps          7 slew buffers; setup -58.0 to +2.9 ps       first try, 0
                                              under case (18 cells sized); 16 hold         violations
                                              buffers; 27 cells changed
======================  ====================  ===========================================  =================

The hold round's buffers cost the functional setup that the fix round then took back. The partition's final
abstract, the top's GDS and its views followed by 07:14 (``VIEWS PASS``, 11 files read back).

Sign-off of the top (``-j 12``, 07:14 to 07:37):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
         setup/func/SS 0.024202 ns (scan_in[12] to gen_part[5].u_part/scan_in[0])
         hold/func/FF 0.009685 ns (station main_q[82] to u_shade_out stored[82])
   PASS  clocks       16 of 16 items passed (slew/func/TT 56.807 ps, port skew at SS 13.0 ps)
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 8.1567 % (at most 2), 57.1 mV at gen_part[0].u_part
         fail drop/VSS: 11.052 % (at most 2), 77.4 mV at gen_part[2].u_part
   PASS  drc, lvs, routing, levels
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN hsr_top (not signed off): 27 passed; open: ir, goals

The IR row was tried again with sign-off 1.6d and reads release 3's figures to the digit: the command still ties
each partition's current to the middle of its pin shapes.

Own scripts
-----------

Run on the same clone: ``check-xprop``, ``check-xprop-netlist`` and ``check-scan-part`` beside the top's build,
``check-scan-top`` beside the top's sign-off, then ``check-clocks``, ``check-ir-top``, ``check-targets``,
``check-flat``, ``check-positions`` and ``check-bad-scripts``.

================================  ==========================================  ========
script                            result                                      verdict
================================  ==========================================  ========
``check-xprop``                   RTL and both netlists                       PASS
``check-scan``                    both levels                                 PASS
``check-clocks`` partition        latency 234.8 ps SS, 141.9 ps FF, spread    PASS
                                  37.4 ps SS (release 3's partition)
``check-clocks`` top              skew 83.1 ps derated at SS (limit 100),     PASS
                                  insertion 487.0 ps; FF skew 66.6 ps;
                                  top flops 436.4 to 459.5 ps nominal
``check-ir-top``                  1.68% VDD, 1.66% VSS                        PASS
``check-targets``                 hold buffers 3.82% / 4.63% / 3.92%,         PASS
                                  SLVT 16.66% / 0% / 14.40%, IR per rail
                                  2.45% / 2.39%
``check-flat``                    SS func setup -0.1 ps, hold +23.8 ps;       FAIL
                                  FF func hold +8.3 ps; shift met
``check-positions``               latency 242.6 to 245.4 ps at SS against     FAIL
                                  246.5 +/- 10 ps; spread 39.3 ps derated
                                  at every position; flat setup -0.1 ps
``check-bad-scripts``             every own script failed on its bad inputs   PASS
================================  ==========================================  ========

Flat setup at SS in functional mode misses by less than 0.05 ps, on the chain input ``scan_in[12]`` into the scan
input of ``u_feedback/head_entry[61]`` in ``gen_part[5]``, where sign-off through the partition's views reads
+24.2 ps on the same path. The first ``check-flat`` of this run passed it, because the script rounded the slack to
the nearest 0.1 ps before it judged it and read -0.0; the script now rounds down (dd3989e), and the run above is its
second ``check-flat`` with that script. The top's flops now sit 10 ps later than in release 3, and the chain input's
budget counts from their mean clock, so the input arrives 10 ps later inside the partition too. Flat timing
applies the 5% early derate to the partition's own capture tree, which the views do not, and that is the 24 ps
between the two. No setup round for it was run in this release. The next build of the top needs a larger setup
margin on the chain inputs than the flow's 30 ps.

Before and after
----------------

=====================================  ============================  ============================
figure                                 release 3                     release 4
=====================================  ============================  ============================
top ECO rounds run                     1 of 3                        3 of 3
top setup / hold at sign-off           +22.5 / +3.0 ps               +24.2 / +9.7 ps
flat hold at FF func                   +3.0 ps                       +8.3 ps
flat setup at SS func                  +17.0 ps                      -0.1 ps (under 0.05 ps)
skew across the levels                 88.8 ps                       83.1 ps
latency at the positions, SS           244.8 .. 246.6 ps (two out)   242.6 .. 245.4 ps (all in)
partition sink spread at SS            37.4 ps                       37.4 ps (same partition)
top IR at sign-off                     8.16% / 11.05% (tool row)     8.16% / 11.05% (tool row)
=====================================  ============================  ============================

Not done in this release: the partition's clock-gate fix for its spread (part-clock-3), and a setup round for the
flat chain-input miss. The ``make signoff`` stages ran as two makes (``build-hsr_part`` then ``build-hsr_top``),
the sign-off and own scripts as their own targets, because the partition's sign-off of the first try was still
running when its top was stopped.
