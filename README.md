# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top routed](doc/images/hsr_top_routed.png)

The routed top (350.838 x 336.42 um, release-1 after its two ECO rounds), from the flow's final report: the six partitions as their
abstracts, the upper row mirrored so that every partition pin faces the spine, and the spine's routing between the
rows.

**Status: release 1.0 not yet complete. In the release run (`make signoff` on a clean clone of main, 9eb56eb and
then b96dc94, which added a last ECO round of the top), `hsr_part` gives SIGNOFF PASS and `hsr_top` SIGNOFF OPEN
with only its 'tool:' IR row and the throughput goal open (setup +6.6 ps, hold +10.0 ps). Its own scripts pass but
flat timing, which misses setup by 5.9 ps on one chain input at SS in func, and the position table, which also
lists the partition's sink spread. Before the last round the top failed on 26 SS slew pins and one setup path
(-19.3 ps).** The RTL and its testbench pass, with
mutants, coverage and the eight-cycle kill-mask check at both levels, and the RTL is frozen. The partition
floorplan was designed again at the specified 54%, and the adopted ``u`` outline is signed off (part-signoff-10:
setup +12.7 ps, hold +2.7 ps, no DRC marker or LVS short, 0.77% of IR drop), again when built from a clean checkout
(part-signoff-11), and again in the release run (setup +19.5 ps, hold +9.2 ps). The top of the adopted build after
its two ECO rounds (top-eco-3) passed every check of sign-off but the two open rows (top-signoff-9: setup +28.8 ps,
hold +5.4 ps, DRC and LVS clean), and flat timing met setup and hold at SS and FF in both modes (flat-6). The
release's top, built on the release partition with the clock trim that aims the partition pins within 1 ps and
with its hold chains stitched along the tree, brings skew across the levels to 86.3 ps against 100 ps, the
partition pins' spread to 1.5 ps against 5 ps and its hold buffers to 4.49% of its cell area, with DRC and LVS
clean; before the last ECO round its sign-off failed on one scan-enable leaf's slew and on a partition chain
input's setup, which flat timing read at -58.1 ps. The record is `runs/release-1.rst`. Every open item stands in `signoff/pending` or the table
below with its figure.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (103.734 x 138.24 um, release-1 after its ECO), from the flow's final report: the depth arrays on the west
edge, the tag arrays on the east edge and the queue standing on the south edge between them, all facing the one logic
region that reaches the pin edge at the top.

## Targets

Figures come from the runs named, all on the RTL of commit `1c51c7e`. Runs are listed in `runs/runs.csv` with a
record of each in `runs/`. Routed figures come from the sign-off command's own extraction with the typical-only
register-file view, so the timing and power figures that include the register files are estimates.

| target | limit | measured | run |
|---|---|---|---|
| workload throughput (`bench_blocks_per_cycle`) | at least 1.95 | 1.9095 at six partitions, **not met** | bench `test=workload` |
| single-tile throughput | recorded | 1.9253 | bench `test=single_tile` |
| bench runs | all pass, under 40 s | 9 of 9 pass | top-signoff-9 (`bench`) |
| kill mask visible to the next test | at most 8 cycles | 8 cycles for every uncontended mask | `make kill-latency` |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.6%, partition 100% / 100% | `signoff --only coverage` |
| partition cells at synthesis | plan 20,000, ceiling 40,000 | 28,164 | part-synth-02 |
| top cells at synthesis (six partitions) | plan 12,000, ceiling 24,000 | 20,950 | top-signoff-9 |
| partition outline | at most 14,600 um2, 54% at floorplan | 14,340 um2, 54% (7,457 um2 of 13,822) | part-grt-13 |
| top outline | at most 124,000 um2 | 118,029 um2 (350.838 x 336.42 um) | top-grt-7 |
| channels between partitions | at most 12 um | 9.978 um | top-grt-7, `targets.py` |
| partition setup and hold | met at SS and FF | +12.7 ps, +2.7 ps; rebuilt from the committed flow +14.4 ps, +3.2 ps; release run +19.5 ps, +9.2 ps | part-signoff-10, part-signoff-11, release-1 |
| top setup and hold | met at SS and FF | +28.8 ps, +5.4 ps after the second ECO round (first round: hold -2.2 ps at FF on 2 of 14,491 endpoints); release run +6.6 ps, +10.0 ps after its last ECO round (-19.3 ps before it) | top-signoff-9, top-signoff-7, release-1 |
| flat setup and hold, both levels | met | setup +3.8 ps at SS, hold +2.7 ps at FF, met in func and shift; every boundary path met at every position; release run: setup -5.9 ps at SS in func on one chain input after the last ECO round (-58.1 ps before it), **not met**, hold +5.0 ps | flat-6, release-1 |
| global-route overflow | 0 | partition 0; top 0 | part-grt-13, top-grt-7, top-grt-8 |
| routing violations | 0 | partition 0; top 0 after its ECO rounds | part-eco-4, top-eco-3, release-1 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the adopted database and again on the one rebuilt from the committed flow; SIGNOFF PASS in the release run (27 checks, the lock compared by `signoff lock`) | part-signoff-10, part-signoff-11, release-1 |
| DRC and LVS on the GDS | clean | no marker judged and no short at either level | part-signoff-10, top-signoff-9 |
| partition static IR drop | at most 1.0% | 0.77% VDD, 0.73% VSS; release run 0.77% | part-signoff-10, release-1 |
| top static IR drop | at most 2.0% | 1.67% VDD, 1.55% VSS by the own solution that stands in for sign-off's 'tool:' row (sign-off's point-load figure 8.09% / 11.0%); release run 1.56% / 1.65% | top-signoff-9, release-1 (`check-ir-top`) |
| static IR drop per rail, both levels | at most 3% (1.0% + 2.0%) | 2.44% VDD, 2.28% VSS; release run 2.33% / 2.38% | part-signoff-10 with top-signoff-9, release-1 (`targets.py`) |
| partition latency, pin to sinks | at most 300 ps at SS, published, 10 ps tolerance | 225.0 ps SS, 136.7 ps FF (published); 230.9 to 235.5 ps at the six positions against 236.2 ps with the late derate; release run 225.5 ps SS, 137.1 ps FF, 232.1 to 235.7 ps at the positions | part-clock-1, flat-6, release-1 |
| partition sink spread, flops and SRAM clock pins | at most 35 ps | 47.8 ps at SS, 27.4 ps at FF; release run 44.2 ps at SS (flops 22.4 ps, SRAM clock pins 23.1 ps among themselves, 19.6 ps early), **not met** | part-clock-1, release-1 |
| partition clock slew | at most 60 ps at TT | 47.1 ps; rebuilt from the committed flow 75.0 ps on 2 pins before the slew repair, 50.4 ps after it; release run 57.9 ps | part-signoff-10, part-rebuild-1, part-signoff-11, release-1 |
| partition clock pin arrival spread | at most 5 ps | 8.0 ps at SS (the middle column early), not met at clock-6; release run 1.5 ps at SS, met (12.1 ps at FF in flat timing) | clock-6, release-1 |
| clock insertion to any flop or SRAM pin | at most 600 ps | 471.3 ps at SS (468.7 ps in the clock report); release run 439.8 ps (435.5 ps) | flat-6, clock-6, release-1 |
| skew across partitions and top | at most 100 ps | 99.6 ps at SS with the derates on the unshared tree (113.5 ps with no credit for the shared trunk); release run 86.3 ps (103.0 ps with no credit) | clock-6, flat-6, release-1 |
| hold buffers | under 10% of cell area | partition 3.67%; top 9.70% after its two ECO rounds, 4.11% at global route with its chains stitched along the tree; release run partition 3.62%, top 4.49%, unit 3.74% | top-signoff-9 (`targets.py`), top-grt-8, release-1 |
| SLVT cells | at most 35% | partition 16.87%, top 0%, unit 14.37%; release run 16.89%, 0%, 14.68% | top-signoff-9, release-1 (`targets.py`) |

`PARTITIONS` is 6 because six copies come nearest 172,000 cells (seven give about 215,000 and eight about 243,000).
The throughput goal needs at least seven: the RTL before the issue register gave 1.913 blocks per cycle at six,
1.976 at seven and 1.995 at eight, and at six the ports wait for a free partition for about 11% of the steady window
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
| `make vectors` | writes `tests/cases` from the model |
| `make -C flow BLOCK=hsr_part synth floorplan place cts route final` | one level's flow, stage by stage, into `build/hsr_part`; `HSR_FLOORPLAN` picks the partition's arrangement (`u`, adopted; `sides`; `columns`, the first) |
| `make -C flow BLOCK=hsr_part grt` | the partition's global route alone (an own stage that lets overflow stand and reports it, and repairs slew and setup where none is left), to judge a database before `detail-route` |
| `make -C flow BLOCK=hsr_part grt-clock` | the clock tree on global-route parasitics (`flow/common/report_grt_clock.tcl`): each clock's register pins by arrival at SS, the clock nets' guide length against their half-perimeter, and the path to the latest flop; `HSR_CLOCK_REPORT_STAGE=4_cts` reads the tree stage on placement parasitics |
| `make views` | the hand-off views of both levels in `build/views/LEVEL` from the final databases: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF per corner and SDC per mode, each read back against its database by `scripts/check_views.tcl`; `make -C flow BLOCK=hsr_part views` writes one level |
| `make check-views` | the read-back alone, on the views of both levels |
| `make -C flow BLOCK=hsr_top eco` | the ECO stage on a level's routed database: repairs on the extraction (slew and capacitance, hold and setup at the partition; slew, capacitance and hold at the top) after the clock trim, routes the changed nets and those of the cells touching them again, starts the route again after freeing a cell that DRT-1231 names, and puts the result in place of the final files |
| `make check-ir-top` | the top's static IR with each partition's current spread over its supply pins, which stands in for sign-off's 'tool:' row |
| `make signoff` | every level to GDS with the ECO stages and the views, then the sign-off command on both levels and the own scripts; each flow stage, views step and sign-off run is a step of `scripts/stage.sh`, which keeps a step's earlier result when the content of what it reads, its command, the tools and its upstream steps are unchanged, so a build stopped at a session's end goes on from its last finished step |
| `make check-bad-scripts` | each own script fed a bad input, which it must fail on |

`build/` is made by the flow. `.ci/run` on a clean clone of 690e0e4, with an empty environment and HOME, passed
(CI PASS) in 12 minutes on 15 cores, beside the release run's top build. Runs repeat at a fixed thread count: `FLOW_JOBS` (default 8) for the partition's flow, `TOP_JOBS` (14) for the
top's flow and sign-off in `make signoff`, `PART_SIGNOFF_JOBS` (1) for the partition's sign-off beside the top's
build, and `JOBS` (`FUNCTION_TOP_JOBS` for the top's in CI) for the function checks.

## RTL freeze

The RTL is frozen at commit `1c51c7e` (the last commit that changed `rtl/`). Coverage of lines and branches runs in
CI at both levels against 90%, with each exclusion and each surviving mutant explained in the specification. A later
RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed:

- RTL of both levels at full size, with the 66 register-file macros of six partitions behind their wrappers, frozen
  at `1c51c7e`, with coverage and mutants in CI at both levels.
- Testbench of nine runs written from the specification and checked against the reference model, all passing, with
  the eight-cycle kill-mask check bound into every run. Both Murphi models pass.
- Partition floorplan at 54%: two arrangements compared at global route (part-grt-12, part-grt-13), the ``u`` outline
  adopted, its plan reviewed before any run (FR1 to FR11 in the design review), its pins frozen in
  `flow/hsr_part/pin_placement_u.tcl`, and the own floorplan check holding it.
- Partition sign-off: SIGNOFF PASS (part-signoff-10 on part-eco-4), and SIGNOFF PASS again on the partition built
  from a clean checkout of the committed flow, whose ECO now repairs clock slew (part-signoff-11 on part-eco-5), and in
  the release run.
- Top: setup met at sign-off and flat after its ECO, which repairs setup as sign-off's functional mode sees it
  (top-eco-2), and hold after its second round (top-eco-3); SIGNOFF OPEN at top-signoff-9 with only the 'tool:' IR
  row and the throughput goal open.
- Flat timing over both levels met at SS and FF in both modes (flat-6).
- Clock insertion 471.3 ps against 600 ps, skew 99.6 ps against 100 ps, and hold met on every boundary path at every
  position (flat-6, clock-6).
- In the release run: skew 86.3 ps against 100 ps, insertion 439.8 ps, the partition pins within 1.5 ps at SS, hold
  buffers 4.49% of the top's cell area and 3.74% of the unit's, IR per rail 2.33% and 2.38% against 3%, every
  boundary path's hold met at every position, and every own script failing on its bad inputs.
- Hand-off views of both levels with a read-back of each (`make views`), and the per-position table
  (`scripts/position_table.py`).

Open (each with its figure in `signoff/pending` or the table above):

- Release 1.0: the release run's top fails sign-off on 26 SS slew pins (25 scan-enable pins on the leaf
  `scan_en_leaf_15`, up to 336.5 ps against 320 ps, and `gen_part[4].u_part/scan_in[0]` at 65.9 ps against the
  view's 60 ps) and on -19.3 ps of setup from `scan_in[10]` to that input, both left by the hold round's route; flat
  timing reads the same input at -58.1 ps and `scan_in[12]` at -8.0 ps. The last ECO round (`top-eco-fix` in
  `make signoff`) repaired them: the top's sign-off then gives SIGNOFF OPEN with only the 'tool:' IR row and the
  throughput goal open (setup +6.6 ps, hold +10.0 ps, no slew pin over). Flat timing then misses setup by 5.9 ps
  from `scan_in[12]` into partition 5's first chain register (the `flat_setup` row).
- Throughput at six partitions (1.9095 against 1.95).
- The partition's sink spread, 44.2 ps against 35 ps at SS in the release run (47.8 ps on the adopted partition): the
  flops span 22.4 ps and the SRAM clock pins 23.1 ps among themselves, 19.6 ps early on the mean. Moving the leaf
  split buffers to their pins (part-clock-2) did not narrow it; sizing after routing keeps the flops near 18 ps, and
  clustering the clock gates by five widened the spread at global route (part-cts-09). An earlier tap for the depth
  test's gated branches at the tree stage is not built.
- The partition pins' spread is met at SS (1.5 ps) but is 12.1 ps at FF in flat timing, which the position table
  does not judge.
- Each top ECO round loses 10 to 20 minutes a try to DRT-1231 at scan pins of untouched station flops beside the
  rerouted nets (two stopped tries in the release's first round, one in the trial of the last round).
- IR: sign-off's top figure loads each partition at the middles of its supply pins (11.0% in the release run), so it
  stays a 'tool:' row (top-ir-1), and `make check-ir-top` (`scripts/top_ir.tcl`) stands in for it: 1.56% and 1.65%,
  within the top's 2.0%, and 2.33% and 2.38% with the partition, within 3% (release run).

Tool rows: `hsr_top:ir` (above). The own check standing in is `scripts/top_ir.tcl` (`make check-ir-top`), which is
seen to fail on a bad power table and on a missing database.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and every
case must fail.
