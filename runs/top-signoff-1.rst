top-signoff-1: the sign-off command on the first routed top (stopped unfinished)
================================================================================

``signoff run signoff/hsr_top.toml -j 6 --out build/signoff/hsr_top`` on top-route-4 (``6_final.odb``,
``6_final.gds`` with the partition's layout merged, ``1_2_yosys.v``) and the partition's final views and GDS of
part-route-03. The run was stopped after 26 minutes, at the session's end, while the DRC deck and the mutants were
still running; it wrote no ``report.json``. The lines it had printed:

.. code-block:: text

   PASS  lock, size, design, coverage, bench
   FAIL  antenna, placement, grid, parasitics, corners, slack, exceptions, constrained, sdc
         (each only on its own pending row, which said it waited for routing; the rows are removed)
   OPEN  structure   scan_out[0] and scan_out[1] have drivers that can fight
         equiv       1 of 1,782 partition inputs differs from synthesis: gen_part[0].u_part/ring_in_data[12]
         rtl         the same input differs from the RTL
         crossings   u_ring_top.part_ring_rst_n (ring_clk) to u_ring_top.u_ring_reset_sync.meta (clk) has no entry
         electrical  slew over 320 ps on 88 pins at SS (worst 421 ps in the spine's stations); scan_out[1] unbuffered
         macros      482 differences between the partition LEF the top was built with (clock-tree stage) and the final one
         clocks      clock slew 86.3 ps at TT against 60 ps on 19 of 6,365 pins
         routing     4 + 1 end-of-line and 42 metal-spacing misses on M3, next to the supply rails
         lvs         19 shorts (VDD to VSS among them) and 768 of 33,183 nets open, among them the partitions'
                     part_id pins, which have no placed shape in the final LEF
         gatesim     every run of the bench fails on the final netlist from all four starts: a ring header
                     0001 comes back as 1001 at cycle 228
         power, ir   not measured: the workload fails on the final netlist
   not reached      drc, mutants, levels, goals, faults, record

The slack check passes at every corner and mode, with the partition as its Liberty views. The equivalence miss on
``ring_in_data[12]`` of partition 0 and the ring header error in gate simulation point at the same net, and the
LVS opens at the part_id pins at the final LEF; neither was traced further this session. They are open rows in
``signoff/pending``.

Causes traced afterwards
------------------------

Read from the run's own outputs (``layout/final.v``, ``equiv/points.txt``, ``crossings/crossings.tsv``) and the
LEFs the top was built with:

- ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir`` and ``structure``: the top's RTL ties ``scan_out[1:0]`` low,
  and synthesis drove each port through a buffer from a tie cell. The scan stitch took the port off that net only
  when the driver was the tie itself, so the buffer stayed, on a net that kept the port's name. In the written
  netlist ``scan_out[1]`` is then driven both by that buffer and, through ``assign scan_out[1] = u_ring_top/_110_``,
  by the ring chain's last flop ``u_ring_top/node_data[12]``, whose inverted output is ``ring_data[108]``, which is
  ``ring_in_data[12]`` of partition 0. The buffer fights the flop in simulation, which is the ring header's bit 3
  at cycle 228. ``flow/common/scan.tcl`` now removes the old net's drivers back through buffers to the tie cell and
  drives each ``scan_out`` port through a buffer of its own beside the pin (``scan_out_buffer_<chain>``), which
  also answers the ``port_buffers`` item of ``electrical``.
- ``lvs`` opens and ``macros``: the partition's pins are placed by the pin placer after each placement, so they
  followed the cells: 471 of 480 pins of the final partition stood elsewhere than in the clock-tree stage's LEF on
  which the top was built (``part_id[0]`` at x 45.996 um against 37.644 um). The pins are now frozen in
  ``flow/hsr_part/pin_placement.tcl`` (written by ``flow/hsr_part/freeze_pins.tcl`` from part-route-03's final
  database) and read by ``pins.tcl``, and the top is rebuilt on the final views.
- ``crossings``: once laid out, the ring reset's flop carries the name of the output it drives,
  ``u_ring_top.part_ring_rst_n``; the synchronizer entry of ``signoff/hsr_top.toml`` now names it as well.
- ``clocks``: the clock balance put a BUFx2 ahead of a dozen registers for delays over 40 ps; the slow step is now
  a BUFx4 (``flow/hsr_top/clock_balance.tcl``).
