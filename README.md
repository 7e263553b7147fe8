# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top routed](doc/images/hsr_top_routed.png)

The routed top (350.838 x 336.42 um, release-4 after its three ECO rounds), from the flow's final report: the six
partitions as their abstracts, the upper row mirrored so that every partition pin faces the spine, and the spine's
routing between the rows.

**Status: release 4, built by `make signoff`'s steps on a clean clone of main (RTL of `c83270c`, flow of `f971f6a`,
with release 3's partition): `hsr_part` gives SIGNOFF PASS (setup +14.4 ps, hold +8.3 ps, worst slew 244 ps, IR
0.77% and 0.73%), and `hsr_top` gives SIGNOFF OPEN after all three of its ECO rounds, with sign-off's IR figure of
the top as a 'tool:' row and the throughput goal open (setup +24.2 ps, hold +9.7 ps, DRC and LVS clean, levels
passed). Skew across the levels is 83.1 ps against 100 ps, and the latency at every position lies within the
published 234.8 ps and its 10 ps. Flat timing misses setup at SS in functional mode by under 0.05 ps on one chain
input (-0.1 ps rounded down), and the partition's sink spread is 37.4 ps against 35 ps; the position table lists
both.** The record is `runs/release-4.rst`, and every open item stands in `signoff/pending` or the table below with
its figure.

The RTL and its testbench pass, with mutants, coverage and the eight-cycle kill-mask check at both levels. The
partition floorplan was designed at the specified 54%, and the adopted ``u`` outline was signed off in
part-signoff-10, part-signoff-11, release 1 and release 3. Release 2 (`runs/release-2.rst`) built both levels on a
tile map that holds an address until its tile-done request has left on its shade port and serves blocks of one
address on both ports in the order in which their ports took them. Release 3 builds both levels again on two changes:
a block held behind a waiting block of its port no longer holds back the other port's block of its tile, which had
let the unit hang, and the partition's flow now holds every pin to the 320 ps slew limit and every net to a fanout of
32 from placement on. Release 4 lays the top out again behind the partition's new published latency and runs all
three of its ECO rounds.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (103.734 x 138.24 um, release-3 after its second ECO round), from the flow's final report: the
depth arrays on the west edge, the tag arrays on the east edge and the queue standing on the south edge between them,
all facing the one logic region that reaches the pin edge at the top.

## Targets

Figures come from release 4 (`runs/release-4.rst`) unless another run is named; the partition is release 3's. Runs are listed in `runs/runs.csv`
with a record of each in `runs/`. Routed figures come from the sign-off command's own extraction with the
typical-only register-file view, so the timing and power figures that include the register files are estimates.

| target | limit | measured | run |
|---|---|---|---|
| workload throughput | at least 1.95 | 1.896 at six partitions over seeds 1 to 8 (1.857 to 1.951), **not met**; the bench's own run (seed 1, `bench_blocks_per_cycle`) 1.9027 | `make throughput` on `c83270c`, bench `test=workload` |
| single-tile throughput | recorded | 1.9217 | bench `test=single_tile` |
| bench runs | all pass, under 40 s | 12 of 12 pass at the top, 9 of 9 at the partition | release-4 (`bench`) |
| kill mask visible to the next test | at most 8 cycles | 8 cycles for every uncontended mask | `make kill-latency` |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.6%, partition 100% / 100% | release-3 (`coverage`) |
| partition cells at synthesis | plan 20,000, ceiling 40,000 | 28,153 | release-3 |
| top cells at synthesis (six partitions) | plan 12,000, ceiling 24,000 | 21,307; 174,218 over both levels | release-3 |
| partition outline | at most 14,600 um2, 54% at floorplan | 14,340 um2, 54% (7,457 um2 of 13,822) | part-grt-13 |
| top outline | at most 124,000 um2 | 118,029 um2 (350.838 x 336.42 um) | top-grt-7 |
| channels between partitions | at most 12 um | 9.98 um | release-3 (`targets.py`) |
| partition setup and hold | met at SS and FF | +14.4 ps, +8.3 ps | release-3 |
| top setup and hold | met at SS and FF | +24.2 ps, +9.7 ps after its three ECO rounds | release-4 |
| flat setup and hold, both levels | met | SS func -0.1 ps (under 0.05 ps short, rounded down) / +23.8 ps, **not met**; FF func +175.8 ps / +8.3 ps; shift met at both corners | release-4 (`check-flat`) |
| global-route overflow | 0 | partition 0; top 0 | release-4 |
| routing violations | 0 | partition 0 and top 0 after their ECO rounds | release-4 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** | release-3 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: the IR 'tool:' row and the throughput goal | release-4 |
| DRC and LVS on the GDS | clean | no marker judged and no short at either level | release-4 |
| partition static IR drop | at most 1.0% | 0.77% VDD, 0.73% VSS | release-3 |
| top static IR drop | at most 2.0% | 1.68% VDD, 1.66% VSS by the own solution with each partition's current spread over its pins; sign-off's point-load figure 8.16% / 11.05% stands as a 'tool:' row | release-4 (`check-ir-top`) |
| static IR drop per rail, both levels | at most 3% (1.0% + 2.0%) | 2.45% VDD, 2.39% VSS | release-4 (`targets.py`) |
| partition latency, pin to sinks | at most 300 ps at SS, published, 10 ps tolerance | 234.8 ps SS (flops), 141.9 ps FF, published as such; with the late derate 242.6 to 245.4 ps at the six positions against 246.5 ps | release-4 (`check-clocks`, `check-positions`) |
| partition sink spread, flops and SRAM clock pins | at most 35 ps | 37.4 ps at SS (flops 25.4 ps, SRAM clock pins 10.0 ps among themselves, 19.6 ps early; 28 flops behind one clock gate set the late end, part-clock-3), 29.5 ps at FF, **not met** | release-3 (`check-clocks`) |
| partition clock slew | at most 60 ps at TT | 47.6 ps | release-3 |
| partition clock pin arrival spread | at most 5 ps | 2.4 ps at SS, nominal, in the position table | release-4 (`check-positions`) |
| clock insertion to any flop or SRAM pin | at most 600 ps | 487.0 ps at SS (491.1 ps in flat timing) | release-4 |
| skew across partitions and top | at most 100 ps | 83.1 ps at SS with the derates (release 3: 88.8 ps) | release-4 (`check-clocks`) |
| hold buffers | under 10% of cell area | partition 3.82%, top 4.63%, unit 3.92% | release-4 (`targets.py`) |
| SLVT cells | at most 35% | partition 16.66%, top 0%, unit 14.40% | release-4 (`targets.py`) |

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

`build/` is made by the flow. `.ci/run` on a clean clone of bf13f21, with an empty environment and HOME, passed
(CI PASS) in 10 minutes on 15 cores. Runs repeat at a fixed thread count: `FLOW_JOBS` (default 8) for the partition's flow, `TOP_JOBS` (14) for the
top's flow and sign-off in `make signoff`, `PART_SIGNOFF_JOBS` (1) for the partition's sign-off beside the top's
build, and `JOBS` (`FUNCTION_TOP_JOBS` for the top's in CI) for the function checks.

## RTL freeze

The RTL is frozen at commit `c83270c` (the last commit that changed `rtl/`, which mended the held-block hang of the
tile map and its index for Icarus Verilog; before it `7be62f3` and `1c51c7e`). Coverage of lines and branches runs
in CI at both levels against 90%, with each exclusion and each surviving mutant explained in the specification. A
later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed:

- RTL of both levels at full size, with the 66 register-file macros of six partitions behind their wrappers, frozen
  at `c83270c`, with coverage and mutants in CI at both levels.
- Testbench of twelve runs written from the specification and checked against the reference model, all passing,
  with the eight-cycle kill-mask check bound into every run and the order of passes of one tile address checked in
  every run. `test=pass_order` and `test=port_order` fail on the RTL before `7be62f3`, and `test=held` stops with
  no transfer for 1,000 cycles on `7be62f3`. Both Murphi models pass.
- The four-state simulation of the RTL (`check-xprop`) and of both netlists passes, and so does the scan flush of
  both levels (14 chains and 48,900 scan flops at the top).
- Partition floorplan at 54%: two arrangements compared at global route (part-grt-12, part-grt-13), the ``u`` outline
  adopted, its plan reviewed before any run (FR1 to FR11 in the design review), its pins frozen in
  `flow/hsr_part/pin_placement_u.tcl`, and the own floorplan check holding it.
- Partition sign-off: SIGNOFF PASS in release 3 and again in release 4, with the 97-pin select net of release 2 now
  buffered at placement (worst slew 244 ps against 320 ps).
- Top in release 4: SIGNOFF OPEN after all three ECO rounds, with setup +24.2 ps and hold +9.7 ps, DRC, LVS and
  routing clean, the levels check passed on the partition's run.
- Clock distribution across the hierarchy: skew 83.1 ps against 100 ps at SS with the derates, insertion 487.0 ps
  against 600 ps, the six partition pins within 2.4 ps, the latency at every position within the published 234.8 ps
  and its 10 ps, hold met on every boundary path at every position (23.7 ps at worst, FF func), flat hold +8.3 ps at
  FF, hold buffers 4.63% of the top's cell area and 3.92% of the unit's, IR per rail 2.45% and 2.39% against 3%, SLVT
  14.40% of the unit's cells.
- Hand-off views of both levels with a read-back of each (`make views`), and the per-position table
  (`scripts/position_table.py`, written into `doc/positions.rst` from release 4).

Open (each with its figure in `signoff/pending` or the table above):

- Sign-off's IR check of the top (`hsr_top:ir`, a 'tool:' row): with a partition that has a passing run, the command
  counts each partition's 103 mW at the middle of its M5 pin shapes, which reads 8.16% on VDD and 11.05% on VSS
  against 2.0%, as in release 1 and release 3; tried again in release 4 with sign-off 1.6d, to the same figures. The
  own solution with each partition's current spread over its pins (`make check-ir-top`) stands in: 1.68% and 1.66%.
- Flat setup at SS in functional mode: under 0.05 ps short (-0.1 ps rounded down) on the chain input `scan_in[12]`
  into `gen_part[5]`, where sign-off through the views reads +24.2 ps. The top's flops moved 10 ps later with the
  published latency, and the chain input's budget moved with them. No setup round has been run for it.
- Throughput at six partitions (1.896 over seeds 1 to 8 against 1.95).
- The partition's sink spread, 37.4 ps against 35 ps at SS. The late end is 28 flops of `u_feedback`'s `head_entry`
  behind one clock gate, 5.8 ps after every other flop, and without them the spread is 31.9 ps (part-clock-3). The
  ECO's clock trim sizes no clock gate; sizing that gate and its first buffer read 33.4 ps in a static timing trial,
  not yet placed or routed.
- A build folder that holds the partition's step records but not `build/hsr_top/part_views` lays the top out on
  views of the placed partition, because a kept step's record does not show whether its outputs are still there
  (release-4's first try of the top).

The rounds that release 2 tried on the routed partition, against an SDC with a slew limit on every pin and with a
fanout limit of 90, were `make signoff` steps at commits 56e80d5^ and d8b2bde; release 3 needs neither, since the
limits now act at placement. The top's leaf delay script (`flow/hsr_top/clock_leaf_delay.tcl`) stays in the ECO: in
releases 3 and 4 the trim alone left no leaf more than 20 ps early, so it added nothing.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and every
case must fail.
