Eastonite-HSR design review
===========================

Before any design work the plan was reviewed against the requirements. Every
finding below was shown with a concrete failing case, and the plan was fixed before the specification was written.
Rows DR1 to DR15 come from the first review, which worked through ordinary operation, limits, errors, mode changes and
the budgets. Rows R1 to R4 come from a second review of the fixed plan. Each row names the run or check that covers
it. The ``test=`` runs are those of the testbench, listed in the specification (:doc:`specification`). A check that
has not run yet is marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR1
     - serious
     - A port sends one tile at a time, so its partition is offered a block every cycle. Commits take the issue slot,
       and at one block in eight punch-through the partition runs at 0.89 to 0.96 blocks per cycle, the unit at 1.78
       to 1.93.
     - None in the pipeline, because the 1R1W depth arrays give one read per cycle. The two-per-cycle rate is
       specified for ports that alternate between two open tiles.
     - ``test=workload`` (goal 1.95, 1.896 at six partitions over seeds 1 to 8), ``test=single_tile`` (1.922, no
       goal)
   * - DR2
     - serious
     - A partition takes a new tile. A first block writes four lanes of a block and sets its written bit. A later
       block on the other four lanes reads the old tile's depth there, fails, and the old tag is sent.
     - While the written bit is clear, the first write writes the whole row with far in the lanes that did not pass,
       and forwards that row. Lanes at far are not sent.
     - ``test=reuse`` (partial coverage, one tile address after another on two partitions)
   * - DR3
     - serious
     - A punch-through fragment and a younger opaque fragment tie in one lane. The opaque one passes first and the
       commit's re-test fails on the tie, so the result depends on shader latency.
     - The order is stated as free. The reference model and the testbench accept either tag in a tied lane.
     - ``test=ties`` (short and long shader latency), pipeline model
   * - DR4
     - serious
     - A core reset drops the queue while the shader still holds requests and credits. A stale mask commits into
       the next tile's slot and credits are granted twice.
     - The rasterizers and the shader array are reset with the core domain. A mask without a credit is a protocol
       error, and a mask whose block index differs from its slot's is dropped and counted.
     - ``test=core_reset`` (mid-traffic, masks without credit after the reset)
   * - DR5
     - serious
     - A ring reset clears the toggle and held data, so the core takes default settings. After a core reset the
       core's copy is the default while the ring reads the written value.
     - The core keeps its own copy, ignores the crossings during a synchronized ring reset and two cycles after,
       and reloads every copy after a core reset before ``rastN_ready`` first rises.
     - ``test=ring_reset``, ``test=core_reset`` (both with non-default settings)
   * - DR6
     - serious
     - The skew rows (30 + 50 + 20 ps) used the whole 100 ps before the 5% derates, which add about 30 ps on the
       unshared tree.
     - New budget with the derates in it (15 + 10 + 35 + 10 + 30 ps), LVT clock buffers, clock wires estimated on
       M5 and above, insertion planned at about 480 ps.
     - clock report per position and flat timing, both not run yet
   * - DR7
     - serious
     - The kill broadcast ran from the east register straight to column 0. Its clocks split at the spine centre,
       and in RVT it reached the pin 413 to 452 ps after the mean clock, against 400 ps.
     - Masks pass through each column's station register, so both ends share the column's branch. The commit
       issues from the partition input register when the token is the head, which keeps eight cycles.
     - The eight-cycle bench check ``tb/hsr_kill_latency.sv``, which ``tb/kill_latency.py`` binds into every bench
       run (worst uncontended latency 8 cycles), and the pipeline model. Flat timing of the kill path at each
       position is not run yet.
   * - DR8
     - serious
     - The four queue macros stood in one 112 um column of a 115 um partition, which left 3 um for the band where
       the kill and shade pins enter.
     - Six macro columns of at most two (67.2 um) in three facing pairs, leaving a band of about 40 um.
     - floorplan check script and placement (part-place-04). Routing is not done yet (part-grt-01).
   * - DR9
     - minor
     - The SRAMs alone draw about 2.9 W/mm2 over a partition. Scaled from a measured grid, the top needs about 2.3%
       before logic power, more than a 2% share.
     - Split 0.5% in the partition and 2.5% in the top, feed points under bumps at 45 um or less.
     - ``ir`` at both levels and the script adding both levels per rail, not run yet
   * - DR10
     - minor
     - About 1,580 SRAM inputs per partition need 50 ps of hold with the SRAM clocks on time, which can cost 7 to
       16% of cell area in hold buffers.
     - SRAM clock pins about 20 ps early, hold fixed once on each driving net ahead of its fan-out.
     - hold-buffer share script, not run yet
   * - DR11
     - minor
     - A one-cycle ``rst_n`` lets a partition return a credit after the distributor reloaded its counter, which then
       reads 9 for an 8-entry FIFO.
     - Every unit of a domain leaves reset on the same edge, and ``rst_n`` stays low for at least 16 cycles.
     - ``test=core_reset`` (16-cycle pulse in mid-traffic)
   * - DR12
     - minor
     - The resolver could read a block's tags in the cycle in which the last commit writes them, outside the
       forwarding.
     - Resolver reads go through the issue slot.
     - ``test=order`` (tile ends with commits still queued)
   * - DR13
     - minor
     - After reset the fourth initial credit and the credit for the first returned mask fall in one cycle on a
       1-bit wire, and one is lost.
     - The receiver counts credits owed and sends one per cycle while the count is above zero.
     - ``test=core_reset`` (every credit spent at once after each reset), message model
   * - DR14
     - minor
     - A commit cleared its pending lanes although a younger punch-through fragment had taken one, and no unit read
       the pending layer.
     - A commit reads the pending row and releases only lanes that it still owns. The scoreboard keeps a pending
       mask per block for the resolver. R1 later changed the ownership test from tag to slot.
     - ``test=order`` (overlapping punch-through blocks, masks out of order)
   * - DR15
     - minor
     - About six partitions are busy at two blocks per cycle, so six leave no spare and cannot reach 1.95.
     - Occupancy corrected, throughput measured at the count that ``PARTITIONS`` takes, shortfall recorded.
       With ``PARTITIONS`` at 6, chosen for the cell count, the unit gives 1.896 (seeds 1 to 8). The goal needs at
       least seven partitions.
     - ``test=workload``, ``make throughput``
   * - R1
     - serious
     - Two alpha-tested blocks of one draw carry tag T and pass in one lane. The first is killed, and its commit,
       finding T in the pending layer, releases the lane while the second is still queued. The resolver then sends
       the older opaque tag.
     - The pending layer stores the owner's queue slot, and a commit releases a lane only when the slot matches.
       The tag stays in the queue entry.
     - ``test=order`` (one tag twice in one lane, first killed), pipeline model
   * - R2
     - serious
     - A tile address returns on a port while its earlier pass still drains in its partition. The outcome was not
       defined.
     - The map entry stays, marked ended, until its partition's ``tile_done``. A block that matches an ended entry
       stalls its port, then opens a new pass in a free partition.
     - ``test=reuse`` (a returning tile address, one address on both ports), message model
   * - R3
     - serious
     - A ring reset during the settings reload after ``rst_n`` could leave the reload unfinished and ``rastN_ready``
       low for ever.
     - The reload starts once the synchronized ring reset has been inactive two cycles and restarts if interrupted.
       ``rastN_ready`` stays low until it completes.
     - ``test=ring_reset`` (ring resets during the reload at ten offsets)
   * - R4
     - serious
     - A commit after the resolver's first pass cleared the pending bits of lanes that the first pass had withheld,
       so the second pass had no record of them and they were never sent.
     - A commit issued after the first pass has read its block leaves the pending bits set, and the second pass
       sends those lanes and clears them. No extra storage.
     - ``test=order`` (commits before and after the first pass reads the block), pipeline model

Review of the budgets after the first full pass
-----------------------------------------------

The revised floorplan, clock, budget and power-grid sections were reviewed against the requirements and the measured
figures of the first complete pass, hunting budget faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR16
     - serious
     - About 200 ps of tree to the partition pins and 300 ps inside leave about 400 ps unshared on each side, so the
       5% derates add about 40 ps, not 30. Pins at 200 and 215 ps, partition sinks 255 to 290 ps after the pin and
       top sinks 10 ps late meet every budget row and still give 107.5 ps of skew after the common trunk's credit.
       flat-4 measured 45.0 ps from the derates.
     - The derate row holds 40 ps and the pin-spread row 5 ps (2.5 ps measured at top-route-7), so the rows still sum
       to 100 ps.
     - clock report with derates (skew across the levels), per-position report; not rerun on the new floorplan yet
   * - DR17
     - serious
     - The partition's 1.0% IR share is below the 1.06% that its 5.4 um strap pitch gave, and the 54% outline raises
       the current per unit area by about 12%, to about 1.19%. With the top at 2.0% the sum is 3.19% per rail.
     - The partition's M5 straps are at 3.984 um (83 tracks), which scales the drop to about 0.65%, and two straps of
       each supply cross every macro.
     - ``ir`` on the partition: 0.77% on VDD and 0.73% on VSS at part-signoff-7; the own IR sum per rail waits for
       the routed top
   * - DR18
     - minor
     - A near-square 54% outline holds only 7 of the 11 macros on its side edges (100.8 um and 112 um columns). The
       other four stand on the edge away from the spine, with pins that face east or west into narrow slots unless
       turned, and R90 stops the M5 straps from crossing the macros' M4 supply pins.
     - Two arrangements were built: ``sides`` (a tall outline with every macro on the side edges) and ``u`` (a
       near-square outline with the queue standing in pin slots on the south edge, unturned).
     - comparison of the two at global route (part-grt-12, part-grt-13)

Review of the partition floorplan plan
--------------------------------------

The partition floorplan plan (:doc:`specification`, Floorplan) was given, with the requirements and the kit's layer
and macro data, to one reviewer who had no part in it, to work concrete cases through before any layout run. The
findings and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 34 16

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - FR1
     - serious
     - The top figures assume two rows of three partitions, while the requirements describe eight placements.
     - None: ``PARTITIONS`` is 6, chosen for the cell count (Sizes), and the top's die-area goal is set for six. The
       44 um in the top's width are two 12 um channels and two 10 um edge margins.
     - top floorplan check on the rebuilt top: 118,029 um2, channels 9.978 um, PASS (top-grt-7)
   * - FR2
     - serious
     - With a 1.08 um halo between stacked macros the ``sides`` west column (190.2 um) and the ``u`` east column
       (137.6 um) do not fit their cores. A 64x64 array is 583.3 M4 pitches tall, so a macro stacked on it has its
       pins off the track grid.
     - None needed: the macros of a column abut, and each macro is raised by less than one M4 pitch to put its pins
       on tracks (macro_place.tcl). The ``sides`` west column ends at 186.0 um in a 190.08 um core.
     - floorplan check (column contents, stacking and track steps)
   * - FR3
     - serious
     - Five hold buffers on each of the 1,576 macro inputs take about 460 um2, 9.2% of the cell area against the 10%
       limit.
     - The SRAM clock pins already hang on the register tree about 20 ps ahead of the flops (Clock tree). The hold
       buffer share is measured at each level.
     - partition ``hold_buffers`` figure at sign-off (the flat targets script, not run on the new floorplan)
   * - FR4
     - serious
     - In ``u`` each 16.4 um pin slot carries 393 to 416 pin wires, 54 to 57% of its mouth's vertical tracks, and
       its cells would sit at 55 to 59% local density: the dead-end mouth of the first arrangement again.
     - The suggested fix (expanding write masks inside each slot) changes the RTL, which is frozen. The slot mouths
       are judged at global route instead.
     - part-grt-13 (congestion map and overflow at the slot mouths)
   * - FR5
     - serious
     - In ``sides`` the depth test and the commit are stacked in the west half of the strip, and about 1,180 wires
       cross between them over 27 um, about 98% of that half's vertical tracks.
     - None in the plan: the placer is free to use the whole 54 um strip. Judged at global route.
     - part-grt-12 (congestion map and overflow)
   * - FR6
     - serious
     - In ``sides`` the west half's pins spread over the west column would have to step down into a 4.2 um band
       above it. Over the logic only they take far more of the M5 tracks than the plan's 46%.
     - The pins keep 10.6 um from each side edge (HSR_PIN_EDGE_MARGIN), so each drops straight into the logic. The
       290 west-half pins then take about 57% of the M5 tracks over 24.6 um, accepted for the comparison.
     - floorplan check (pin margin), part-grt-12
   * - FR7
     - minor
     - The 64x64 array has 208 signal pins at a 0.096 um pitch, not 0.144 um, and the clock pins sit at the top of
       the pin range.
     - Corrected in the plan.
     - none needed
   * - FR8
     - minor
     - In ``u`` the queue row's top is 108 um from the pin edge, not 137 um. One 160-bit shade request and a 24-bit
       kill mask need about 188 pins, not 136.
     - Both corrected: the port list gives 290 west-half and 187 east-half signal pins.
     - none needed
   * - FR9
     - minor
     - The farthest sink is 217 um from the clock pin in ``sides`` and 178 um in ``u``, about 250 to 310 ps and 235
       to 280 ps of latency at SS against 300 ps.
     - Judged from the tree stage of both arrangements.
     - part-grt-12, part-grt-13 (clock latency and sink spread at global route)
   * - FR10
     - minor
     - A 4.05 um pitch is off the M5 track grid, and over a 64x64 array (stripes 8.168 um wide) a 0.052 um window of
       offsets gives only one strap of a supply.
     - The pitch is 3.984 um (83 tracks), so two straps of each supply always land, about 0.65% of drop.
     - partition ``ir``
   * - FR11
     - minor
     - Pin files for both arrangements are kept.
     - Both arrangements stay selectable for the comparison; only the adopted one gets a frozen pin file.
     - none needed
