# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top after placement](doc/images/hsr_top_placed.png)

The top after placement (412 x 300.52 um, placement density, from an earlier placement on the 120.42 um partitions): two rows of three partitions, the upper row mirrored so that
every partition pin faces the spine, which holds the top logic between them.

**Status: not signed off.** The RTL and its testbench pass, with mutants, coverage and the eight-cycle kill-mask
check at both levels, and the RTL is frozen. Both levels have GDS and a complete run of the sign-off command: the
partition's (part-signoff-1, on part-route-03) and the top's (top-signoff-2, on top-route-5, which was built on the
partition's final views with the pins frozen). The top's function, logic, equivalence, gate-level bench, power,
structure and macros checks now pass; its slack misses by 3.9 ps on one scan output, and clock slew, electrical,
routing, LVS, IR, DRC and levels stay open with their figures in `signoff/pending`. The partition of those runs
(50 um band) keeps a global-route overflow of 1,449 and 16,282 router violations, and its timing is lost to the
wire's detours (setup -510 ps, hold -114 ps, sink spread 201 ps). A 60 um band routes globally without overflow
(part-grt-10), and is now the committed floorplan of both levels; it has not yet been routed in detail, and no
figure of a routed layout below belongs to it. Flat timing, the clock report and the targets have run on the routed
pair (flat-2). Every open item stands in `signoff/pending`.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (123.66 x 120.42 um, 50 um band, part-route-03), from the flow's final report: the band along
the spine edge at the top, the six register-file columns below it, and the router's remaining violations as white
crosses over the depth channel's mouth.

![hsr_top routed](doc/images/hsr_top_routed.png)

The routed top (412 x 300.52 um, top-route-5), from the flow's final report: the six partitions as their abstracts,
the spine's routing between the rows.

## Targets

Figures come from the runs named, all on the RTL of commit `1c51c7e`. Runs are listed in `runs/runs.csv` with a
record of each in `runs/`. The routed figures come from the sign-off command's own extraction (part-signoff-1,
top-signoff-2) with the typical-only register-file view, on the 50 um-band partition (123.66 x 120.42 um) and the
top built on it (412 x 300.52 um); the committed floorplan is now the 60 um band, routed so far only globally.

| target | limit | measured | run |
|---|---|---|---|
| workload throughput (`bench_blocks_per_cycle`) | at least 1.95 | 1.9095 at six partitions, **not met** | bench `test=workload` |
| single-tile throughput | recorded | 1.9253 | bench `test=single_tile` |
| bench runs | all pass, under 40 s | 9 of 9 pass, 22 to 24 s | `signoff --only bench` |
| kill mask visible to the next test | at most 8 cycles | 8 cycles for every uncontended mask | `make kill-latency` |
| coverage, lines / branches | 90% / 90% | top 99.7% / 99.6%, partition 100% / 100% | `signoff --only coverage` |
| mutants, all / control | 26 of 30 / 14 of 20 | top 29 / 18, partition 28 / 18 | `signoff --only mutants` |
| partition cells at synthesis | plan 20,000, ceiling 40,000 | 28,164 | part-synth-02 |
| top cells at synthesis (six partitions) | plan 12,000, ceiling 24,000 | 20,956 | top-synth-3 |
| unit cells | about 172,000 | about 190,000 at six partitions | part-synth-02, top-synth-3 |
| partition WNS at SS | within 50 ps of 1.0 ns | 50 um band: -12.6 ps placed, +1.0 ps after the tree, **-510.2 ps routed** (hold -113.6 ps at FF); 60 um band: -23.1 ps at global route after repair | part-place-15, part-cts-07, part-signoff-1, part-grt-10 |
| top WNS at SS | within 50 ps of 1.0 ns | sign-off slack -3.9 ps (one scan output in `func`), hold +5.4 ps; flow report -18.2 ps | top-signoff-2, top-route-5 |
| global-route overflow | 0 | partition 1,449 (50 um band, **not met**), 0 with the 60 um band; top 0 | part-grt-08, part-grt-10, top-route-5 |
| routing violations | 0 | partition 16,282 after four passes, **not met**; top 12 after seven passes, **not met** | part-route-03, top-route-5 |
| DRC and LVS on the GDS | clean | partition 1,505 deck markers and 120 shorts; top 31,132 V6 spacing markers in its grid and the partitions' markers, 1 VDD-VSS short; **not met** | part-signoff-1, top-signoff-2 |
| setup and hold flat, with parasitics | met | setup -506.5 ps, hold -52.5 ps at SS and -112.8 ps at FF, inside the partitions; partition inputs miss hold at FF by up to 59.4 ps at every position, **not met** | flat-2 |
| partition sink spread at SS | 35 ps (plan) | 200.7 ps routed (170.3 ps at FF), **not met**; 54.6 ps after the tree | part-route-03 (clock report), part-cts-06 |
| partition latency, pin to sinks | published with 10 ps tolerance | 255.4 ps SS, 161.3 ps FF mean, routed; tolerance **not met** | part-route-03 (clock report) |
| partition clock pin arrival spread | 15 ps (plan) | 4.3 ps (226.4 to 228.5 ps at SS, from the tree stage's timing) | top-route-5 |
| clock insertion to any flop or SRAM pin | at most 600 ps | 646.0 ps at SS, **not met** (462.0 ps at FF) | flat-2 (clock report) |
| skew across partitions and top | at most 100 ps | 249.1 ps at SS and 203.9 ps at FF with derates, **not met** | flat-2 (clock report) |
| hold buffers | under 10% of cell area | partition 3.89%, top 8.39%, unit 4.48% | flat-2 (targets.py on part-route-03, top-route-5) |
| SLVT cells | at most 35% | partition 16.1%, top 0%, unit 13.9% | flat-2 (targets.py) |
| static IR drop per rail, both levels | at most 3% (0.5% + 2.5%) | 9.92% VDD, 9.13% VSS (partition 1.06% + top 8.87% on VDD), **not met** | part-signoff-1, top-signoff-2, flat-2 (targets.py) |
| channels between partitions | at most 12 um | 9.97 to 10.02 um | flat-2 (targets.py on top-route-5) |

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
| `make -C flow BLOCK=hsr_part synth floorplan place cts route final` | one level's flow, stage by stage, into `build/hsr_part` |
| `make -C flow BLOCK=hsr_part grt` | the partition's global route alone (an own stage that lets overflow stand and reports it, and repairs slew and setup where none is left), to judge a database before `detail-route` |
| `make -C flow BLOCK=hsr_part views` | the partition's hand-off views from its final database: LEF, netlist, and Liberty at SS, TT and FF, each corner in a session of its own |
| `make signoff` | every level to GDS, then the sign-off command on both levels and the own scripts |
| `make check-bad-scripts` | each own script fed a bad input, which it must fail on |

`build/` is made by the flow. `make ci` took 29 minutes on 15 cores (a clean clone of 1b76bcb). Runs repeat at a fixed thread count (`FLOW_JOBS`, default 8, and `JOBS` for the sign-off
command).

## RTL freeze

The RTL is frozen at commit `1c51c7e` (the last commit that changed `rtl/`). Coverage of lines and branches runs in
CI at both levels against 90%, with each exclusion and each surviving mutant explained in the specification. A later
RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed:

- RTL of both levels at full size, with the 66 register-file macros of six partitions behind their wrappers. The
  register files' read ports and both queue buses leave flops, and every top input enters a flop first.
- Testbench of nine runs written from the specification and checked against the reference model, all passing, with
  the four cases of the second review (R1 to R4 in the design review) as directed checks, and the eight-cycle
  kill-mask check bound into every run.
- Coverage and mutants at both levels, in CI. Each surviving mutant is explained in the specification.
- Both Murphi models pass. The message model found a deadlock between the ports, which the interface now rules out.
- Partition floorplan with a 60 um band, which routes globally without overflow (part-grt-10), the register-file
  pins on the M4 tracks, and the partition's pins frozen in `flow/hsr_part/pin_placement.tcl`; the own floorplan
  checks pass on both levels and fail on their bad inputs.
- Partition clock tree with cloned clock gates and delay set from timed arrivals (spread from 144 to 55 ps at SS
  after the tree).
- Both levels routed to GDS with a complete run of the sign-off command (part-signoff-1, top-signoff-2). At the
  top, function, logic, equivalence, gate-level simulation of every bench run, power, structure, crossings, macros,
  placement, grid, parasitics, corners, constraints and exceptions pass.
- Top clock trunks for `clk` and `ring_clk` built by hand, and the top's registers balanced to the partition pins'
  arrival plus the latency of the partition's final views; the top's power grid to M9 with sign-off's sources under
  the bumps.
- Scan chains stitched by location at both levels, each `scan_out` driven by a buffer of its own, and flushed in
  simulation on the routed netlists of both levels (the top's run reads the partition's netlist into every copy); no
  control output unknown after reset in Icarus, on the RTL and both synthesized netlists.
- Hold buffers (3.89% partition, 8.39% top), SLVT share and channel widths meet their targets (flat-2).
- RTL frozen at `1c51c7e`, with coverage in CI.

Open (each with its figure in `signoff/pending`):

- Throughput at six partitions (1.9095 against 1.95).
- The 60 um-band partition has not been routed in detail, nor the top on it (top-grt-6 reached global route without
  overflow). The global-route stage now repairs setup only: its hold repair did not end there (part-grt-10).
- The routed partition of this session (50 um band, part-route-03): overflow 1,449, 16,282 router violations,
  setup -510 ps and hold -114 ps, slew on 1,194 pins, a sink spread of 201 ps, DRC and LVS, all from the wire's
  detours round the overflow; static IR 1.06% against its 0.5% share, worst at the queue's register files, which
  one M5 strap of the 5.4 um pitch crosses (a 2.7 um pitch gives each register file three or four, but changes the
  partition's supply pins, so it waits for the next build of both levels). The ECO stage has not run.
- The top (top-signoff-2): 3.9 ps of setup at one scan output in `func`; 30 station clock pins at 99 ps of slew,
  from leaf drivers that the balance swapped to BUFx2 (no longer offered); 2 pins at 321 to 323 ps of slew; 11
  M3 spacing misses beside the grid's via stacks; 31,132 V6 spacing markers in the top's own grid, whose M2-to-M7
  connection has no cut pitch; IR 8.87% against 2.5%, because the M8 and M9 mesh does not carry the partitions'
  register-file power; the level check, which waits for the partition's sign-off.
- Flat timing (flat-2): the partitions' inputs miss hold at FF by up to 59.4 ps at every position, while the top's
  repair saw them met. The cause is found: the partition's views for the top were written without the routed
  extraction, so they gave `blk_data[177]` a hold of 97.6 ps at FF where the extraction gives 217.1 ps;
  `part_views.sh` now carries the SPEF. Skew across the levels (249.1 ps with derates) and insertion (646.0 ps at
  SS) follow from the routed partition's sink spread.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and all 15
cases fail as they must.
