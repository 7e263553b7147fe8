top-signoff-2: the sign-off command's first complete run on the routed top
=========================================================================

``signoff run signoff/hsr_top.toml -j 6 --record --out build/signoff/hsr_top`` on top-route-5 (``6_final.odb``,
``6_final.gds`` with the partition's layout merged, ``1_2_yosys.v``), the partition's final views and GDS of
part-route-03, from 12:08 to 13:55 (107 minutes, 6,401 s of them in the DRC deck). Every check ran; the verdict is
SIGNOFF FAIL, because some pending rows no longer had anything to hold and one check failed outright.

.. code-block:: text

   PASS  lock, size, placement, design, grid, parasitics, corners, bench, coverage, exceptions, constrained,
         sdc, mutants (13)
   FAIL  structure, equiv, rtl, gatesim, power, macros, record: each only on its pending row from
         top-signoff-1, under which nothing fails any more (the rows are removed)
   FAIL  slack        output_setup/func/SS -3.9 ps at scan_out[10] from gen_part[4].u_part/scan_out[0],
                      1 of 357 endpoints; every other item at every corner and mode passes
   OPEN  electrical   2 pins over 320 ps at SS (322.6 and 321.1 ps, in the stations), against 88 before
   OPEN  crossings    only the old pattern u_ring_top*ring_reset_n, which matched nothing once the new name
                      had its own pattern; see below
   OPEN  clocks       clock slew 99.2 ps at TT against 60 ps on 30 of 6,365 pins (station registers
                      behind leaf drivers swapped to BUFx2)
   OPEN  lvs          1 short, VDD to VSS (the partitions are traced to their pins only); no opens
   OPEN  ir           8.87% on VDD (62.1 mV), 8.22% on VSS, against 2.5%, worst at the partitions
   OPEN  routing      11 metal-spacing misses on M3 beside the supply's via stacks
   OPEN  drc          V6.S.1-2-3 31,132 in the top's own grid; M4.AUX.3 202, M4.S.2 150, M4.S.1 67,
                      V4.S.1-2-3 60, M5.S.2 44, V3.W.1 3, V3.S.2 1 inside the partitions' layout
   OPEN  levels       the partition's own run says FAIL
   OPEN  goals        bench_blocks_per_cycle 1.9095 against 1.95
   N/A   rebuilt, frozen, antenna, faults

Figures written to ``runs/signoff.csv`` by ``--record``: power 646.4 mW, wire 463,763 um, cell area 4,912.2 um2,
die 123,814 um2, setup slack -3.9 ps, hold slack +5.4 ps, 29,706 timed endpoints, 8 exceptions.

Against top-signoff-1, the scan-output fix took away the equivalence, RTL, gate-simulation and structure misses
(the bench now passes on the final netlist from every start, so power and IR could run), and the rebuild on the
final views took away the LVS opens, the signal shorts and the LEF differences.

Crossings, run again
--------------------

The synchronizer entry first named the ring reset register by both its RTL name and its netlist name, and one of
the two patterns matched nothing. It now names it by one pattern that fits both, ``u_ring_top*ring_r*t_n``:
``signoff run signoff/hsr_top.toml --only crossings -j 4 --out build/signoff/hsr_top_crossings`` passes every item
but the stale pending row (6 of 7), and the row is removed.

Causes read from the run
------------------------

- IR: only the six partitions are below 0.686 V (0.638 V at worst); every top cell is within 1.9%. Each partition
  draws its own run's 104.8 mW, about 94 mW of it in its eleven register files, so the die draws about 5 W/mm2,
  three times the density that the mesh of 1.6 um M8 and M9 straps at a 10.8 um pitch, under bumps 45 um apart, was
  sized for. Wider M8 and M9 straps or closer bumps are the next step.
- DRC V6.S.1-2-3: the markers start at the die's west edge in the spine (5.01, 174.15 um), in the top grid, whose
  M2-to-M7 connection has no cut pitch; the partition grid's M6-M7 connection has one.
- The remaining DRC markers lie where part-route-03 left its routing violations inside the partitions.
