Eastonite-HSR integration notes
===============================

Eastonite-HSR is delivered as one hard block, ``hsr_top``, of 350.838 x 336.42 um in ASAP7 (run top-grt-7). It
contains six placements of the partition ``hsr_part`` and the spine logic, routes signals on M2 to M7 and carries
its own power mesh on M8 and M9. Rasterizer ports, the ring, the clocks, the resets and scan are on the west edge,
and the shade-request and kill-mask ports on the east edge. The port formats, handshakes and registers are given in
the interface note (:doc:`interface`), and the design in the specification (:doc:`specification`). In release-4 the
partition is signed off (SIGNOFF PASS) and the top, after all three of its ECO rounds, is open only on sign-off's IR
figure, a tool limit with an own solution standing in, and on the throughput goal. Flat timing misses setup by under
0.05 ps on one chain input, so release-4 is a build to integrate against and not yet a release. The misses that the
chip must know of are listed at the end.

Hand-off views
--------------

``make views`` builds the hand-off views from a clean checkout, after ``make signoff``, into ``build/views/hsr_part``
and ``build/views/hsr_top``, and reads every view back against the level's final database. The views of ``hsr_part``
are used inside the unit and for flat timing, and the chip needs only those of ``hsr_top``.

=================  ====================================================================================
view               contents
=================  ====================================================================================
GDS                each level's final layout. The top's has the partition's merged in. The 66
                   register-file macros are empty cells, because the kit has no layout for them.
LEF                abstract of each level. The top's ``VDD`` and ``VSS`` pins are its M9 straps, so its
                   abstract names the supply on M9 alone; the partition's are its M5 straps.
Liberty            one view per corner, slow (SS, 0.63 V, 100 C), typical (TT) and fast (FF), each
                   written in a session of its own from the flow's constraints, without the driving cell
                   and with ``scan_en`` and ``test_mode`` free
netlist            Verilog of each level without physical-only cells, in which ``hsr_top`` instantiates
                   ``hsr_part`` as a cell
SPEF               extracted parasitics of both levels, one file per corner. ASAP7 has one set of
                   extraction rules, so all three hold the flow's final extraction, which gives the same
                   figures as the sign-off command's own.
SDC                one file per mode and level: ``func`` (``clk`` 1.000 ns, ``ring_clk`` 10.0 ns) and
                   ``shift`` (both clocks 10.0 ns, ``scan_en`` and ``test_mode`` at 1), with the driving
                   cell and the port budgets against the mean register clock at SS
=================  ====================================================================================

The chip is timed flat with the netlist and SPEF of both levels. The Liberty view is meant for early chip-level
iterations only (Hierarchical interface models ILM and ETM, section 6). Every figure that depends on the register-file
macros is an estimate, because their Liberty is typical only and is timed with a 10% derate. That covers the unit's
timing views, its clock insertion and the power and IR-drop figures.

Clocks and resets
-----------------

===============  ===================  ======================================================================
port             clock                rule at the boundary
===============  ===================  ======================================================================
``clk``                               1.0 GHz in ``func``, 100 MHz in ``shift``, entering at the spine's
                                      centre line, with an insertion of at most 600 ps (491.1 ps at SS and
                                      316.4 ps at FF, release-4) to any flop or SRAM clock pin
``ring_clk``                          100 MHz in both modes, no fixed phase to ``clk``
``rst_n``        ``clk``              synchronous, active low, at least 16 ``clk`` cycles low
``ring_rst_n``   ``ring_clk``         synchronous, active low
===============  ===================  ======================================================================

The unit has no asynchronous reset. ``rst_n`` is the reset of the GPU's core domain, and the rasterizers and the
shader array must be reset with it, because a core reset drops every tile, queue entry and credit in flight. A ring
reset alone leaves traffic running. The chip's tree must balance its sinks near the unit against the unit's insertion,
which is reported with the views. Paths between ``clk`` and ``ring_clk`` inside the unit are constrained as
asynchronous crossings with a maximum delay and need nothing from the chip.

The partition's latency from its clock pin is published in the specification's clock budget table: 234.8 ps at SS
and 141.9 ps at FF on the mean, nominal, routed (release-3's partition). With the 5% late derate that is 246.5 ps at
SS, and the six positions read 242.6 to 245.4 ps in flat timing (release-4). The top places the partition pins 230.5
to 233.0 ps after ``clk`` at SS with the late derate, and its own flops 436.4 to 459.5 ps after it (449.8 ps on the
mean), nominal, so the chip sees the unit's sinks about 450 ps after ``clk`` on the mean at SS and should balance its
own sinks near the unit to that. Skew across the partitions and the top is 83.1 ps at SS with the derates on the
unshared tree, against 100 ps, and 66.6 ps at FF.

The per-position report is ``doc/positions.rst``, written by ``scripts/position_table.py`` from the flat timing and
clock reports (``make -f flow/checks.mk check-positions``): each position's pin arrival, latency, sink spread,
insertion and boundary hold. Lines of the reports that it reads, from release-4:

.. code-block:: text

   flat SS func   setup_wns -0.1   hold_wns 23.8
   flat FF func   setup_wns 175.8  hold_wns 8.3
   SS  position 0..5 clk pin late 231.6 233.0 231.5 231.2 230.5 230.6
   SS  skew clk early 389.0 late 487.0 derated 83.1
   FF  hold position 0..5 part_to_top 27.8 30.2 26.3 23.7 27.5 28.9

Port budgets
------------

Each budget is the time that the chip takes outside the unit, from the clock edge, with a minimum of 0 ps, so an input
may change at the clock edge. Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs with a 10 fF load.

================================================================  ====  =====  ================================
ports                                                             edge  mode   budget outside the unit
================================================================  ====  =====  ================================
``rastN_valid``, ``rastN_data``, ``rastN_ready``                  west  func   450 ps
``rst_n``                                                         west  func   450 ps
``shdN_valid``, ``shdN_data``, ``shdN_ready``                     east  func   500 ps
``killN_valid``, ``killN_data``, ``killN_credit``                 east  func   650 ps
``ring_rst_n``, ``ring_in_*``, ``ring_out_*``                     west  both   30% of the ring period
``scan_in``, ``scan_out``                                         west  shift  30% of the shift period
``scan_en``, ``test_mode``                                        west         static, 0 in ``func``
================================================================  ====  =====  ================================

The kill-mask ports get 650 ps because the shader arbiter and the wire across the GPU take most of the cycle, which
leaves 350 ps from the port to the unit's first flop. The partition port budgets inside the unit are given in the
specification in one table for every position.

Power
-----

``VDD`` and ``VSS`` enter through the M9 mesh, which is meant to sit under the chip's bump array. The unit's grid
takes feed points on its straps under each bump at a pitch of about 45 um or less. The static IR-drop limit of 3% per
rail applies inside the unit, shared as 1.0% in the partitions and 2.0% in the top, measured from the bump feed
points. Each macro is counted at 3 mW, about 198 mW for the 66 macros. The drop of the package and the chip grid
above the bumps is not included. The routed partition's own drop is 0.77% on VDD and 0.73% on VSS (release-3). The
top's is 1.68% on VDD and 1.66% on VSS by the own solution with each partition's current spread over its pins, and
2.45% and 2.39% with a partition's (release-4, ``make check-ir-top`` and ``make check-targets``). Sign-off's own
solver ties each partition's current to the middle of its pin shapes and reads 8.16% and 11.05%.

What the chip must hold
-----------------------

* ``rst_n`` low for at least 16 ``clk`` cycles, with the rasterizers and the shader array in reset at the same time.
* After ``rst_n`` the unit reloads its settings from the ring registers, and ``rastN_ready`` stays low until the reload
  is complete. A ring reset during the reload restarts it.
* After a ring reset alone the ring registers read their reset values while the core keeps the settings written before.
  Software that needs the two to agree writes the settings again.
* At least three partitions enabled in ``PART_ENABLE`` while both ports interleave two tiles. Each such port can
  hold a partition while it waits for a free one, so with fewer both ports can stall until more are enabled.
* ``scan_en`` and ``test_mode`` held at 0 in ``func``.

The rasterizer on each ``rastN`` port must:

* keep valid and data unchanged from the cycle in which valid rises until the transfer
* send a tile on one port only, its blocks in order, closed by its tile-end block
* interleave the blocks of at most two open tiles on a port
* start a tile whose address is still open on the other port (from the transfer of its first block to the transfer of
  its tile-end block) only while it has no other tile open, because the two ports can otherwise wait on each other for ever

The rate of two blocks per cycle is specified only for ports that alternate block by block between two open tiles. A
port that sends one tile at a time gets no promised rate. With six partitions, as built, the unit reaches 1.896 blocks
per cycle on that traffic against a goal of 1.95 (the workload run over seeds 1 to 8, 1.857 to 1.951), because the
ports wait for a free partition. At least seven partitions are needed for the goal (:doc:`specification`, Traffic and
throughput).

The shader array must:

* return exactly one kill mask for every punch-through request, on the kill port with the number of the shade port that
  carried it, with the request's token unchanged
* present a mask only while it holds a credit, and spend one per mask, so that it never holds more than the 4 granted
  after reset
* keep its side of the credit loop at 2 cycles or less, counted from the edge that launches a credit pulse to the edge
  that captures the mask that spends it, where one mask per cycle on a port is needed

Final and tile-done requests carry no pass number. The shader can rely on order instead, because no request of a new
pass of a tile address leaves on either port before the earlier pass's tile-done request has been transferred.

A mask without a credit, or with a token that matches no waiting entry, is dropped and counted (``KILL_ERRORS``,
``TOKEN_ERRORS``). A partition whose entry never receives its mask stays busy until ``rst_n``.

Listed misses
-------------

Each miss stands in ``signoff/pending`` with its cause. Those that reach the chip are:

* Throughput: 1.896 blocks per cycle at six partitions against 1.95 (seeds 1 to 8, 1.857 to 1.951). Seven
  partitions are needed for the goal.
* Clock spread: the partition's sinks span 37.4 ps at SS against 35 ps (release-3's partition). The six partition
  pins lie within 2.4 ps of each other at SS, and skew across the levels is 83.1 ps against 100 ps (release-4).
* Flat setup: at SS in functional mode the chain input ``scan_in[12]`` into ``gen_part[5]`` is under 0.05 ps short
  in flat timing (-0.1 ps rounded down), where the views read +24.2 ps (release-4).
* Top IR: sign-off's own figure for the top, 8.16% on VDD and 11.05% on VSS, is that of each partition's current at
  the middle of its pin shapes. With the current spread over the pins the top drops 1.68% and 1.66% (release-4),
  and each rail 2.45% and 2.39% with the partition's own drop.
* The register files have a typical-only Liberty, so every figure that includes them is an estimate.
