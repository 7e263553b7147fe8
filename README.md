# Eastonite-HSR

Eastonite-HSR is the punch-through hidden-surface resolver of a tile-based mobile GPU. It resolves visibility per
32x32 tile before shading: two rasterizer ports feed a distributor in the top's spine, which hands each tile to one of
six copies of the hardened partition `hsr_part`. A partition tests depth in eight lanes, keeps committed and pending
tags in SRAM, sends punch-through blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the tile as shade requests. The kit is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.

![hsr_top after placement](doc/images/hsr_top_placed.png)

The top after placement (412 x 300.52 um, placement density, from an earlier placement on the 120.42 um
partitions): two rows of three partitions, the upper row mirrored so that every partition pin faces the spine,
which holds the top logic between them.

**Status: not signed off.** The RTL and its testbench pass, with mutants, coverage and the eight-cycle kill-mask
check at both levels, and the RTL is frozen. Both levels of the committed floorplan (60 um band) are routed to GDS
and have a complete run of the sign-off command: the partition's (part-signoff-3, on part-route-04) and the top's
(top-signoff-3, on top-route-6, timed with the partition's final views). In flat timing over both routed levels
every boundary path meets hold at both corners and in both modes, at every position (flat-3); the misses that
remain lie inside the partition or are local. The partition misses setup by 102 ps at SS and hold by 81 ps at FF,
its router left 2,741 violations at two channel mouths, and its routed clock tree spreads over 173 ps, because the
tree's upper levels cross the register-file columns and detour through the band. That spread also sets the skew
across the levels (231 ps) and the latest insertion (679 ps). The top meets setup, its clock checks pass, and it
misses hold by 54.5 ps at one scan input of partition 0. Sign-off's IR figure for the top is held as a 'tool:' row
(the command loads each partition at the middles of its supply pins); the own solution stands in for it. Every
open item stands in `signoff/pending` with its figure.

![hsr_part routed](doc/images/hsr_part_routed.png)

The routed partition (123.66 x 130.42 um, 60 um band, part-route-04), from the flow's final report: the band along
the spine edge at the top, the six register-file columns below it, and the router's remaining violations as white
crosses at the mouths of the depth channel (left) and the queue channel (right).

![hsr_top routed](doc/images/hsr_top_routed.png)

The routed top (412 x 320.50 um, top-route-6), from the flow's final report: the six partitions as their abstracts,
the spine's routing between the rows.

## Targets

Figures come from the runs named, all on the RTL of commit `1c51c7e`. Runs are listed in `runs/runs.csv` with a
record of each in `runs/`. The routed figures come from the sign-off command's own extraction (part-signoff-3,
top-signoff-3) with the typical-only register-file view, on the committed floorplan: the 60 um-band partition
(123.66 x 130.42 um, part-route-04) and the top on it (412 x 320.50 um, top-route-6). Earlier figures of the 50 um
band are in the records of part-route-03, top-route-5 and flat-2.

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
| partition WNS at SS | within 50 ps of 1.0 ns | -91.2 ps placed, -52.0 ps at global route after repair, **-102.2 ps routed** (303 of 15,676 endpoints); hold -81.3 ps at FF | part-route-04, part-signoff-3 |
| top WNS at SS | within 50 ps of 1.0 ns | setup met at every corner; hold -54.5 ps at FF at one scan input of partition 0 (3 endpoints) | top-signoff-3 |
| global-route overflow | 0 | partition 1 gcell (8 after the stage's repair), **not met**; top 0 | part-route-04, top-route-6 |
| routing violations | 0 | partition 2,741 after seven passes, **not met**; top 16 after seven passes, **not met** | part-route-04, top-route-6 |
| DRC and LVS on the GDS | clean | partition 237 deck markers (37 of 182 windows) and 124 shorts; top 68 markers (278 of 1,386 windows), all inside a partition's layout at its routing violations, and 1 VDD-VSS short; the top grid's 31,132 V6 markers are gone; **not met** | part-signoff-3, top-signoff-3 |
| setup and hold flat, with parasitics | met | inside the partitions setup -99.0 ps at SS and hold -81.3 ps at FF, **not met**; every boundary path meets hold at every position: partition inputs +13.8 to +25.4 ps, outputs +31.3 to +37.0 ps, ring +22.1 to +66.9 ps at FF in `func` | flat-3 |
| partition sink spread at SS | 35 ps (plan) | 173.1 ps routed (154.9 ps at FF), **not met**; 51.1 ps after the tree | part-route-04 (clock report), part-grt-10 |
| partition latency, pin to sinks | published with 10 ps tolerance | 308.1 ps SS, 207.6 ps FF mean, routed; tolerance **not met** | part-route-04 (clock report) |
| partition clock pin arrival spread | 15 ps (plan) | 2.0 ps (239.2 to 241.2 ps at SS, from the tree stage's timing) | top-route-6 |
| clock insertion to any flop or SRAM pin | at most 600 ps | 678.9 ps at SS (derated), **not met** | flat-3 (clock report) |
| skew across partitions and top | at most 100 ps | 230.9 ps at SS with derates, **not met**; the top's own registers spread 61.3 ps | flat-3 (clock report) |
| hold buffers | under 10% of cell area | partition 3.90%, top 10.01% (**not met**), unit 4.73% | flat-3 (targets.py on part-route-04, top-route-6) |
| SLVT cells | at most 35% | partition 16.4%, top 0%, unit 14.1% | flat-3 (targets.py) |
| static IR drop per rail, both levels | at most 3% (0.5% + 2.5%) | 2.47% VDD, **3.20% VSS** (partition 1.06% and 0.91% from sign-off, top 1.41% and 2.29% from the own solution that stands in for sign-off's 'tool:' row) | part-signoff-3, flat-3 (`check-ir-top`, targets.py) |
| channels between partitions | at most 12 um | 9.97 to 10.02 um | flat-3 (targets.py on top-route-6) |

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
| `make -C flow BLOCK=hsr_top eco` | the ECO stage on a level's routed database: repairs (both at the partition, hold at the top), routes the changed nets and their neighbours' again, and puts the result in place of the final files |
| `make check-ir-top` | the top's static IR with each partition's current spread over its supply pins, which stands in for sign-off's 'tool:' row |
| `make signoff` | every level to GDS with the ECO stage, then the sign-off command on both levels and the own scripts |
| `make check-bad-scripts` | each own script fed a bad input, which it must fail on |

`build/` is made by the flow. `make ci` took 34 minutes on 15 cores (a clean clone of 648f8e0, at low priority beside a sign-off run; 29 minutes alone on 1b76bcb). Runs repeat at a fixed thread count (`FLOW_JOBS`, default 8, and `JOBS` for the sign-off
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
- Partition floorplan with a 60 um band, the register-file pins on the M4 tracks, and the partition's pins frozen
  in `flow/hsr_part/pin_placement.tcl`; the own floorplan checks pass on both levels and fail on their bad inputs.
- Both levels of that floorplan routed to GDS with a complete run of the sign-off command (part-signoff-3,
  top-signoff-3). At the top, function, logic, equivalence, gate-level simulation of every bench run, power,
  structure, crossings, placement, grid, parasitics, corners, constraints, exceptions and clocks pass; at the
  partition, 20 checks pass.
- Hold across the hierarchy at the boundaries: in flat timing over both routed levels with their extraction, every
  path from the top into a partition, from a partition to the top and along the ring meets hold at SS and FF, in
  `func` and `shift`, at every position (flat-3), where flat-2 missed it at every partition input by up to 59.4 ps.
  The partition's views for the top are written one corner a session with the routed SPEF.
- Top clock trunks for `clk` and `ring_clk` built by hand, and the top's registers balanced to the partition pins'
  arrival plus the latency of the partition's view (pins 239.2 to 241.2 ps at SS); the top's clock checks pass.
- Scan chains stitched by location at both levels, each `scan_out` driven by a buffer of its own (the top's scan
  output setup miss of top-signoff-2 is gone), and flushed in simulation on the routed netlists (the partition's of
  part-route-04 in flat-3, the top's of top-route-5); no
  control output unknown after reset in Icarus, on the RTL and both synthesized netlists.
- SLVT share and channel widths meet their targets; the partition's and the unit's hold buffers meet theirs (flat-3).
- RTL frozen at `1c51c7e`, with coverage in CI.

Open (each with its figure in `signoff/pending`):

- Throughput at six partitions (1.9095 against 1.95).
- Partition clock tree (part-route-04): the tree's upper levels cross the register-file columns, where no
  horizontal layer is free, and the router takes them through the band (`clock_delay_net_314215`: 297.2 um routed
  against 139.4 um of half-perimeter). The routed sinks spread over 173.1 ps at SS, which gives 305 ps of clock
  slew on 57 pins, port skew of 95 ps, skew across the levels of 231 ps and insertion of 679 ps. A tree whose upper
  levels stay in the band and drop into each channel from its mouth is the next change; it has not been tried.
- Partition routing and timing (part-route-04, part-signoff-3): 2,741 router violations at the mouths of the depth
  and queue channels (the latter has no soft blockage), hence 124 LVS shorts and the DRC markers; setup -102.2 ps
  at SS and hold -81.3 ps at FF inside the partition. The ECO stage repaired setup to +0.3 ps and hold to -47.8 ps
  on the routed database, but its route stopped with DRT-1231, and with the 1 um neighbourhood it would route
  nearly every net again; no repaired database was written at either level.
- Partition IR 1.06% against its 0.5% share, worst at the queue's register files, which one M5 strap of the 5.4 um
  pitch crosses (a 2.7 um pitch would give them three or four, but changes the supply pins; not tried).
- Top (top-signoff-3): hold -54.5 ps at FF from the port `scan_in[2]` into partition 0's chain (flat timing meets
  that path: inputs +57.7 ps in `shift` at FF); 16 router markers and 1 VDD-VSS short beside the grid's via stacks
  at the west edge; one port buffer at 336 ps of slew; the LEF differences of the macros check, since the top was
  laid out on the partition's tree-stage abstract; hold buffers 10.01% of its cell area; 68 DRC markers, all inside
  the partition's layout; the level check, which waits for the partition.
- IR: sign-off's top figure (8.13% VDD, 9.76% VSS) loads each partition at the middles of its supply pins, so it is
  a 'tool:' row (top-ir-1), and `make check-ir-top` stands in for it: 1.41% and 2.29%, within the top's 2.5%. The
  sum with the partition is 2.47% on VDD and 3.20% on VSS against 3%; the top's worst VSS node is at the west end
  of the spine, where the VSS bumps (at the centres of the VDD bumps' squares) do not reach.

Tool rows: `hsr_top:ir` (above). The own check standing in is `scripts/top_ir.tcl` (`make check-ir-top`), which is
seen to fail on a bad power table and on a missing database.

The own scripts are in `scripts/` and `flow/checks.mk`; `make check-bad-scripts` feeds each a bad input, and all
17 cases fail as they must.
