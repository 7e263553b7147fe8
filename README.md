# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top after placement](doc/images/hsr_top_placed.png)

The top after placement (412 x 280 um, placement density): two rows of three partitions, the upper row mirrored so that
every partition pin faces the spine, which holds the top logic between them.

**Status: not signed off.** The RTL and its testbench pass, with mutants, coverage and the eight-cycle kill-mask
check at both levels, and the RTL is frozen. The partition is routed to a first GDS, and the sign-off command has
run on it in full (part-signoff-1): function, logic and most layout checks pass, while slack, electrical, clocks,
routing, DRC, LVS and IR fail with the figures in `signoff/pending`. Its global route keeps an overflow of 1,449
over the depth channel's mouth, where 95% of the 16,282 router violations lie, and the wire's detours there cost
510 ps of setup and 114 ps of hold. The top has its own clock trunks, a balanced tree, a global route without
overflow and a detailed route with 81 violations left, and its GDS holds the six partitions' layout; its first
full sign-off run did not end this session (top-signoff-1). Flat timing and the clock report have run on both
routed levels (flat-1). Every open item stands in `signoff/pending`.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (123.66 x 120.42 um, part-route-03), from the flow's final report: the band along the spine
edge at the top, the six register-file columns below it, and the router's remaining violations as white crosses
over the depth channel's mouth.

## Targets

Figures come from the runs named, all on the RTL of commit `1c51c7e`. Runs are listed in `runs/runs.csv` with a
record of each in `runs/`. The partition's routed figures come from the sign-off command's own extraction
(part-signoff-1) with the typical-only register-file view; the top's figures rest on global-route parasitics and on
partition views of a clock-tree database, so they are estimates.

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
| partition WNS at SS | within 50 ps of 1.0 ns | -12.6 ps placed, +1.0 ps after the tree, **-510.2 ps routed** (hold -113.6 ps at FF) | part-place-15, part-cts-07, part-signoff-1 |
| top WNS at SS | within 50 ps of 1.0 ns | -58.4 ps routed on the flow's extraction; sign-off's slack check passes on the partition's views | top-route-4, top-signoff-1 |
| global-route overflow | 0 | partition 1,449, **not met**; top 0 | part-grt-08, top-grt-5 |
| routing violations | 0 | partition 16,282 after four passes, **not met** | part-route-03 |
| DRC and LVS on the GDS | clean | partition 1,505 deck markers and 120 shorts, **not met** | part-signoff-1 |
| setup and hold flat, with parasitics | met | setup -507.7 ps, hold -378.2 ps at SS; partition inputs miss hold at FF by up to 59.1 ps, **not met** | flat-1 |
| partition sink spread at SS | 35 ps (plan) | 200.7 ps routed (170.3 ps at FF), **not met**; 54.6 ps after the tree | part-route-03 (clock report), part-cts-06 |
| partition latency, pin to sinks | published with 10 ps tolerance | 255.4 ps SS, 161.3 ps FF mean, routed; tolerance **not met** | part-route-03 (clock report) |
| partition clock pin arrival spread | 15 ps (plan) | 5.3 ps (240.5 to 245.8 ps at SS) | flat-1 |
| clock insertion to any flop or SRAM pin | at most 600 ps | 652.0 ps at SS, **not met** (460.4 ps at FF) | flat-1 |
| skew across partitions and top | at most 100 ps | 249.3 ps at SS with derates, **not met** | flat-1 |
| hold buffers | under 10% of cell area | partition 3.88%, top 10.1% (**not met**) | part-grt-06, top-grt-4 |
| SLVT cells | at most 35% | partition 14.4% | part-cts-06 |
| static IR drop per rail, both levels | at most 3% (0.5% + 2.5%) | partition 1.06% VDD, 0.91% VSS (**over its 0.5% share**); top 1.93% by the flow's own analysis, not yet by sign-off | part-signoff-1, top-route-4 |
| channels between partitions | at most 12 um | 9.99 um | top-place-12 |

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
| `make -C flow BLOCK=hsr_part grt` | the partition's global route alone (an own stage that lets overflow stand and reports it), to judge a database before `detail-route` |
| `make -C flow BLOCK=hsr_part views` | the partition's hand-off views from its final database: LEF, netlist, and Liberty at SS, TT and FF, each corner in a session of its own |
| `make signoff` | every level to GDS, then the sign-off command on both levels and the own scripts |
| `make check-bad-scripts` | each own script fed a bad input, which it must fail on |

`build/` is made by the flow. `make ci` takes about 30 minutes on 15 cores. Runs repeat at a fixed thread count (`FLOW_JOBS`, default 8, and `JOBS` for the sign-off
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
- Partition floorplan with a 50 um band and the register-file pins on the M4 tracks; the own floorplan checks pass
  on both levels and fail on their bad inputs.
- Partition clock tree with cloned clock gates and delay set from timed arrivals (spread from 144 to 55 ps at SS
  after the tree).
- The partition routed to a first GDS with its hand-off views (LEF, netlist, Liberty at SS, TT and FF, each corner
  in a session of its own), and a full sign-off run on it, in which function, logic, placement, macros, grid,
  antenna, power, corners, parasitics, constraints and exceptions pass (part-signoff-1).
- Top clock trunks for `clk` and `ring_clk` built by hand, and the top's registers balanced to the partition pins'
  arrival plus the partition latency; the top's power grid to M9 with sign-off's sources under the bumps.
- Scan chains stitched by location at both levels and flushed in simulation, the partition's again on its routed
  netlist (7,011 and 71 flops); no control output unknown after reset in Icarus, on the RTL and both synthesized
  netlists.
- RTL frozen at `1c51c7e`, with coverage in CI.

Open (each with its figure in `signoff/pending`):

- Throughput at six partitions (1.9095 against 1.95).
- Partition routing. The first routed partition (part-route-03) keeps the global route's overflow of 1,449
  (part-grt-08) and 16,282 router violations after four passes, 95% of them in the band over the depth channel's
  mouth, where the placement packs the input stage, the depth selects and the crossing buffers at 87 to 98% cell
  density while the band's west end stays almost empty. Sign-off finds 3,811 shorts, 1,505 DRC markers and 120 LVS
  shorts there (part-signoff-1). The next placement should spread that part of the band and repair at global-route
  parasitics before the detailed route; the stock global-route stage cannot go on with overflow, so the partition
  uses its own stage (`flow/common/global_route_congested.tcl`), which does not repair.
- Partition timing and clock: setup -510 ps and hold -114 ps routed, slew over its limit on 1,194 pins, and a sink
  spread of 201 ps, because clock and data nets were routed round the overflow. The ECO stage
  (`make -C flow eco`) is written and has not run: a repair on this wire would not stand.
- The top's hold buffers (10.1% against 10% at top-grt-4).
- Top routing: 81 router violations after four passes (top-route-4), and the top was placed and routed on the
  partition's clock-tree LEF, which sign-off finds differs from the final one.
- The top's sign-off run: its first full run (top-signoff-1) was stopped before its DRC and mutants ended. Slack
  passes on the partition's views, but the final top netlist differs from synthesis at partition 0's
  `ring_in_data[12]`, every gate-level bench run fails on a ring header at cycle 228, and LVS finds 19 shorts and
  768 opens (the partitions' `part_id` pins among them); these and the other misses are in `signoff/pending`.
- Clock skew and insertion across the levels (249.3 ps and 652.0 ps at SS, flat-1), and the partition inputs' hold
  at FF in flat timing, all from the routed partition's 200 ps sink spread.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and all 15
cases fail as they must.
