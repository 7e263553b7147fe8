# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top routed](doc/images/hsr_top_routed.png)

The routed top (350.838 x 336.42 um, release-2 after its ECO rounds), from the flow's final report: the six partitions as their
abstracts, the upper row mirrored so that every partition pin faces the spine, and the spine's routing between the
rows.

**Status: release 2, built by `make signoff`'s steps on a clean clone of main (RTL of `7be62f3`, the tile-map
repair; flow and bench of `2444611`): neither level is signed off. `hsr_part` gives SIGNOFF FAIL on electrical alone, one 97-pin select net in `u_input` whose 53 far loads read 382 ps of slew against 320 ps (setup +14.7 ps, hold +9.1 ps), and `hsr_top` gives SIGNOFF FAIL on levels alone, because no passing run of the partition has judged its GDS, with the throughput goal open (setup +27.6 ps, hold +8.8 ps, IR within its 2.0% at sign-off). Of the own scripts, the clock skew across the levels (109.5 ps), flat setup (-5.4 ps on one chain input), the four-state RTL simulation, which Icarus Verilog cannot elaborate on the repaired distributor, and the position table fail.** The record is `runs/release-2.rst`, and every open item stands in
`signoff/pending` or the table below with its figure.

The RTL and its testbench pass, with mutants, coverage and the eight-cycle kill-mask check at both levels. The
partition floorplan was designed at the specified 54%, and the adopted ``u`` outline was signed off in
part-signoff-10, part-signoff-11 and release 1. Release 1 (RTL of `1c51c7e`, `runs/release-1.rst`) gave SIGNOFF PASS on the partition
and SIGNOFF OPEN on the top with only the tool IR row and the throughput goal open, and flat timing missed setup by
5.9 ps on one chain input. The tile map then changed: an entry holds its address until the tile-done request has
left on its shade port, and blocks of one address on both ports go in the order in which their ports took them.
The partition's RTL did not change, and release 2 built both levels again.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (103.734 x 138.24 um, release-1 after its ECO, on the same RTL and flow as release 2), from the flow's final report: the depth arrays on the west
edge, the tag arrays on the east edge and the queue standing on the south edge between them, all facing the one logic
region that reaches the pin edge at the top.

## Targets

Figures come from release 2 (`runs/release-2.rst`) unless another run is named; runs before it used the RTL of
`1c51c7e`, whose partition is the same. Runs are listed in `runs/runs.csv` with a record of each in `runs/`. Routed
figures come from the sign-off command's own extraction with the typical-only register-file view, so the timing and
power figures that include the register files are estimates.

| target | limit | measured | run |
|---|---|---|---|
| workload throughput | at least 1.95 | 1.896 at six partitions over seeds 1 to 8 (1.857 to 1.951), **not met**; the bench's own run (seed 1, `bench_blocks_per_cycle`) 1.9027 | `make throughput`, bench `test=workload` |
| single-tile throughput | recorded | 1.9217 | bench `test=single_tile` |
| bench runs | all pass, under 40 s | 11 of 11 pass at the top, 9 of 9 at the partition | release-2 (`bench`) |
| kill mask visible to the next test | at most 8 cycles | 8 cycles for every uncontended mask | `make kill-latency` |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.6%, partition 100% / 100% | release-2 (`coverage`) |
| partition cells at synthesis | plan 20,000, ceiling 40,000 | 28,153 | release-2 |
| top cells at synthesis (six partitions) | plan 12,000, ceiling 24,000 | 21,359 | release-2 |
| partition outline | at most 14,600 um2, 54% at floorplan | 14,340 um2, 54% (7,457 um2 of 13,822) | part-grt-13 |
| top outline | at most 124,000 um2 | 118,029 um2 (350.838 x 336.42 um) | top-grt-7 |
| channels between partitions | at most 12 um | 9.978 um | top-grt-7, `targets.py` |
| partition setup and hold | met at SS and FF | +14.7 ps, +9.1 ps (release 1: +19.5 ps, +9.2 ps) | release-2 |
| top setup and hold | met at SS and FF | +27.6 ps, +8.8 ps after its three ECO rounds (release 1: +6.6 ps, +10.0 ps) | release-2 |
| flat setup and hold, both levels | met | setup -5.4 ps at SS in func on one chain input (`scan_in[10]` into partition 4), **not met**; hold +4.8 ps at FF; shift met at both corners | release-2 (`check-flat`) |
| global-route overflow | 0 | partition 0; top 0 | release-2 |
| routing violations | 0 | partition 0 and top 0 after their ECO rounds | release-2 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, on electrical alone (53 pins of one net at 382 ps); SIGNOFF PASS in release 1 and part-signoff-10 and -11 | release-2 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, on levels alone (the partition's GDS has no passing run), goals open; SIGNOFF OPEN in release 1 | release-2 |
| DRC and LVS on the GDS | clean | no marker judged and no short at either level | release-2 |
| partition static IR drop | at most 1.0% | 0.77% VDD, 0.73% VSS | release-2 |
| top static IR drop | at most 2.0% | 1.12% VDD, 0.91% VSS at sign-off; 1.62% / 1.65% by the own solution with each partition's current spread over its pins | release-2 (`check-ir-top`) |
| static IR drop per rail, both levels | at most 3% (1.0% + 2.0%) | 2.39% VDD, 2.38% VSS | release-2 (`targets.py`) |
| partition latency, pin to sinks | at most 300 ps at SS, published, 10 ps tolerance | 224.8 ps SS (flops), 136.3 ps FF, published 225.0 ps; partition pins at 227.6 to 229.9 ps late at the six positions | release-2 (`check-clocks`, `check-positions`) |
| partition sink spread, flops and SRAM clock pins | at most 35 ps | 42.8 ps at SS (flops 21.7 ps, SRAM clock pins 19.9 ps among themselves, 19.6 ps early), 24.2 ps at FF, **not met** | release-2 (`check-clocks`) |
| partition clock slew | at most 60 ps at TT | 51.0 ps | release-2 |
| partition clock pin arrival spread | at most 5 ps | 2.3 ps at SS in the clock report; the position table did not run | release-2 (`check-positions`) |
| clock insertion to any flop or SRAM pin | at most 600 ps | 477.9 ps at SS (482.2 ps in flat timing) | release-2 |
| skew across partitions and top | at most 100 ps | 109.5 ps at SS with the derates, **not met** (release 1: 86.3 ps) | release-2 |
| hold buffers | under 10% of cell area | partition 3.68%, top 4.73%, unit 3.82% | release-2 (`targets.py`) |
| SLVT cells | at most 35% | partition 16.89%, top 0%, unit 14.61% | release-2 (`targets.py`) |

`PARTITIONS` is 6 because six copies come nearest 172,000 cells (seven give about 215,000 and eight about 243,000).
The throughput goal needs at least seven: the RTL before the issue register gave 1.976 blocks per cycle at seven and
1.995 at eight (seed 1), and at six the ports wait for a free partition for about 11% of the steady window
(design-review finding DR15).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds our models of the two register files |
| `tb/` | the top-level testbench `hsr_tb`, which also tests the partition where it stands |
| `model/` | Python reference model, vector generator and the Murphi models |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `designs/` | design files of both levels for the sign-off command |
| `flow/` | make-driven Tcl flow, SDC by mode, floorplan, power grid, scan and clock scripts per level |
| `scripts/` | own checks: floorplan and scan targets, scan flush, four-state simulation, clock report, flat timing, targets |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |

## Tools

The project needs the installed sign-off command `signoff` (1.6d), which is the project's sign-off: only SIGNOFF PASS
is signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 and, for `make model`, the Debian package `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants on both levels, the kill-mask latency check, the model self-test and vectors, the partition flow through placement with its checks, the top's synthesis, `signoff --early` on both levels and the own checks on bad inputs |
| `make model` | both Murphi models, each within five minutes (outside CI) |
| `make throughput` | the workload run's blocks per cycle on vectors of seeds 1 to 8, each seed's figure, steady window and cycles, then min, mean and max (outside CI, about 40 s) |
| `make vectors` | writes `tests/cases` from the model |
| `make -C flow BLOCK=hsr_part synth floorplan place cts route final` | one level's flow, stage by stage, into `build/hsr_part`; `HSR_FLOORPLAN` picks the partition's arrangement (`u`, adopted; `sides`; `columns`, the first) |
| `make -C flow BLOCK=hsr_part grt` | the partition's global route alone (an own stage that lets overflow stand and reports it, and repairs slew and setup where none is left), to judge a database before `detail-route` |
| `make -C flow BLOCK=hsr_part grt-clock` | the clock tree on global-route parasitics (`flow/common/report_grt_clock.tcl`): each clock's register pins by arrival at SS, the clock nets' guide length against their half-perimeter, and the path to the latest flop; `HSR_CLOCK_REPORT_STAGE=4_cts` reads the tree stage on placement parasitics |
| `make views` | the hand-off views of both levels in `build/views/LEVEL` from the final databases: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF per corner and SDC per mode, each read back against its database by `scripts/check_views.tcl`; `make -C flow BLOCK=hsr_part views` writes one level |
| `make check-views` | the read-back alone, on the views of both levels |
| `make -C flow BLOCK=hsr_top eco` | the ECO stage on a level's routed database: repairs on the extraction (slew and capacitance, hold and setup at the partition; slew, capacitance and hold at the top) after the clock trim, routes the changed nets and those of the cells touching them again, starts the route again after freeing a cell that DRT-1231 names, and puts the result in place of the final files |
| `make check-ir-top` | the top's static IR with each partition's current spread over its supply pins, which stands in for sign-off's 'tool:' row |
| `make signoff` | every level to GDS with the ECO stages (three rounds at the top, two at the partition) and the views, then the sign-off command on both levels and the own scripts; each flow stage, views step and sign-off run is a step of `scripts/stage.sh`, which keeps a step's earlier result when the content of what it reads, its command, the tools and its upstream steps are unchanged, so a build stopped at a session's end goes on from its last finished step |
| `make check-bad-scripts` | each own script fed a bad input, which it must fail on |

`build/` is made by the flow. `.ci/run` on a clean clone of f379280, with an empty environment and HOME, passed
(CI PASS) in 15 minutes on 15 cores at the lowest priority, beside the release run's sign-off. Runs repeat at a fixed thread count: `FLOW_JOBS` (default 8) for the partition's flow, `TOP_JOBS` (14) for the
top's flow and sign-off in `make signoff`, `PART_SIGNOFF_JOBS` (1) for the partition's sign-off beside the top's
build, and `JOBS` (`FUNCTION_TOP_JOBS` for the top's in CI) for the function checks.

## RTL freeze

The RTL is frozen at commit `7be62f3` (the last commit that changed `rtl/`, which repaired the tile map; the one
before it was `1c51c7e`). Coverage of lines and branches runs in
CI at both levels against 90%, with each exclusion and each surviving mutant explained in the specification. A later
RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed:

- RTL of both levels at full size, with the 66 register-file macros of six partitions behind their wrappers, frozen
  at `7be62f3`, with coverage and mutants in CI at both levels.
- Testbench of eleven runs written from the specification and checked against the reference model, all passing,
  with the eight-cycle kill-mask check bound into every run and the order of passes of one tile address checked in
  every run (`test=pass_order` and `test=port_order` fail on the RTL before the tile-map repair). Both Murphi models
  pass.
- Partition floorplan at 54%: two arrangements compared at global route (part-grt-12, part-grt-13), the ``u`` outline
  adopted, its plan reviewed before any run (FR1 to FR11 in the design review), its pins frozen in
  `flow/hsr_part/pin_placement_u.tcl`, and the own floorplan check holding it.
- Partition sign-off: SIGNOFF PASS in part-signoff-10 and part-signoff-11 and in release 1, on the same RTL and flow; release 2 misses it on one net (below).
- Top in release 2: setup +27.6 ps and hold +8.8 ps at sign-off, DRC and LVS clean, sign-off's own IR figure within
  2.0% (1.12% VDD, 0.91% VSS), so its former 'tool:' IR row is gone.
- Clock insertion 477.9 ps against 600 ps, hold met on every boundary path at every position, hold buffers 4.73% of
  the top's cell area and 3.82% of the unit's, IR per rail 2.39% and 2.38% against 3%, SLVT 14.61% of the unit's
  cells (release 2).
- Hand-off views of both levels with a read-back of each (`make views`), and the per-position table
  (`scripts/position_table.py`).

Open (each with its figure in `signoff/pending` or the table above):

- Release 2 is not signed off. The partition fails sign-off's electrical check on one net: `u_input/_02422_`, a select driven by an `INVx13` to 97 pins, whose 53 far loads read 382 ps of slew against 320 ps at every corner, so its routed wire sets it. The flow's timing gives those input pins no slew limit, so no repair saw it, and a second ECO round (`part-eco-fix`) left it. Two trials on the routed partition did not mend it: an SDC with `set_max_transition 320` on every pin (repair_design reported the net and changed nothing), and one with `set_max_fanout 90` (11 buffers in 7 nets, after which sign-off read 455 slew pins up to 515 ps and setup -93.3 ps). The top fails only the levels check that follows from it. The next build needs the limit in the flow before routing, where the net can still be buffered and placed.
- Skew across the levels, 109.5 ps against 100 ps at SS with the derates (release 1: 86.3 ps). The top's own flops
  span 386.7 to 455.1 ps and set the early side, while the partitions' latest sinks reach 477.9 ps. The top's clock
  trim aimed its flops at 461.5 ps and left about one in a hundred below 413 ps; a trim round that takes those early
  flops up is not built.
- Flat setup at SS in func, -5.4 ps from `scan_in[10]` into partition 4's first chain register (one more endpoint
  at -0.1 ps); sign-off through the partition's view passes it, since the view times the pin for a sharp edge.
- Throughput at six partitions (1.896 over seeds 1 to 8 against 1.95).
- The partition's sink spread, 42.8 ps against 35 ps at SS: the flops span 21.7 ps and the SRAM clock pins 19.9 ps
  among themselves, 19.6 ps early on the mean. An earlier tap for the depth test's gated branches at the tree stage
  is not built.
- The position table did not run in release 2: `check-clocks` stops at the first corner whose clock report misses a
  limit (the slow corner's skew), so the fast corner's report that the table reads was never written. `doc/positions.rst` is therefore still the
  table of release 1.
- The four-state simulation of the RTL (`check-xprop`, `scripts/xprop_sim.sh`) does not run on the repaired RTL:
  Icarus Verilog 13 stops at the two-dimensional index `stored[source0[0]][source1[0]]` in the function `ordered` of
  `hsr_dist` ("Array index expressions must be constant here"), so the check fails, and so does its bad-input case
  in `make check-bad-scripts`, for that reason. The same simulation of the synthesized netlists passes. Rewriting
  the index changes the RTL under a laid-out top, so it waits for the next build of both levels.
- A route try of an ECO round still stops on DRT-1231 at a scan pin of an unchanged register now and then (once in
  each of the partition's first two rounds in release 2, never in the top's three).

The own scripts' IR solution of the top (`make check-ir-top`, `scripts/top_ir.tcl`) stays as a second figure: 1.62%
and 1.65% in release 2.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and every
case must fail.
