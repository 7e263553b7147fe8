Eastonite-HSR specification
===========================

Eastonite-HSR resolves visibility for the tile-based GPU before any pixel is shaded. Every 32x32 tile is resolved by
one partition, which tests depth for blocks of 4x2 pixels, keeps a committed and a pending tag per pixel, sends
alpha-tested and discarding blocks out early for shading, commits their kill masks in order and finally sends the
visible tags of the whole tile to the shader array. The unit is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. It
consists of six placements of one hardened partition (``hsr_part``) and the top level (``hsr_top``), which holds
the distributor, the spine stations and the shader-side ports.

The ports, formats, registers and every outcome that a testbench checks are given in the interface note
(:doc:`interface`). This document describes how the design produces them, and how it is placed and clocked.

Design overview
---------------

Two rasterizer ports (``rast0``, ``rast1``) enter on the west edge. The distributor ``hsr_dist`` in the spine gives
each new tile to a free partition and sends its blocks along the spine to the station of that partition's column.
The lower row of partitions (even numbers) sends its shade requests through the stations to ``shd0``, the upper row
(odd numbers) to ``shd1``, both on the east edge. Kill masks return on ``kill0`` and ``kill1`` and are broadcast to
the stations of their row. A register ring on its own clock runs from the west edge through the top and every
partition and back.

===================================  ==============================================================
item                                 name
===================================  ==============================================================
levels and sign-off configurations   ``hsr_top``, ``hsr_part``
core clock                           ``clk``, 1.000 ns in ``func``, 10.0 ns in ``shift``
ring clock                           ``ring_clk``, 10.0 ns, asynchronous to ``clk``
resets                               ``rst_n`` on ``clk``, ``ring_rst_n`` on ``ring_clk``, active low
modes                                ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift`` (both 1)
partition count                      ``PARTITIONS`` on ``hsr_top``, 6 to 8, built at 6
partition instances                  ``gen_part[p].u_part``, no parameter override
===================================  ==============================================================

Function
--------

For every lane the visible fragment is the nearest one that survives. Opaque fragments always survive. Alpha-tested
and discarding fragments (together called punch-through) survive unless their kill mask discards them. A fragment
passes only when it is strictly nearer than the depth held for its lane, so among equal depths the oldest fragment
stays visible. Depth ``24'hFFFFFF`` is far, and a lane that still holds far at the end of the tile is not sent.

Opaque blocks commit depth and tag when they are tested. A punch-through block that passes in any lane is held in
the partition's speculative queue, its request goes to the shader at once, and its depth and tag are committed when
its kill mask has returned and every older queue entry has committed. After the tile-end block the tile resolver sends
the final requests and then a tile-done request, after which the partition is free for a new tile.

Traffic and throughput
----------------------

A partition issues one operation per cycle. A new block issues in every cycle in which no commit is ready, because a
commit needs the same read and write port of the 1R1W depth arrays. A partition fed a block every cycle from one tile
therefore takes 1 / (1 + f) blocks per cycle, where f is the share of blocks whose commits fall while the tile still
arrives. At one block in eight punch-through f is at most 0.125, which gives 0.89 to 0.96 blocks per cycle.

The unit sustains two blocks per cycle only when each rasterizer port alternates block by block between two open
tiles, so that no partition is offered more than half a block per cycle. The goal is 1.95 blocks per cycle over the
steady window of the testbench's workload run, which is defined as follows:

* Each port sends at least 22,500 blocks, alternating block by block between two open tiles with valid high in every
  cycle. A tile has 384 to 640 blocks, drawn evenly, plus its tile-end block. Its 15-bit address is drawn from the
  port's own half of the address space, and one tile in twenty reuses one of the port's last six addresses (never the
  port's previous tile).
* One block in eight is punch-through. Each kill mask returns 128 to 384 cycles after its request, drawn evenly, as
  credits allow. The shade ports are ready in every cycle.
* The window starts at the first cycle in which both ports have each taken 2,000 blocks and ends at the cycle in which
  either port takes its last tile-end block. Every transfer on both rasterizer ports in the window counts, tile-end
  blocks included, and the figure is that count over the window's length in cycles.

The run's vectors come from ``model/gen_vectors.py``, whose seed draws the traffic. The bench's own workload run uses
seed 1, and ``make throughput`` runs seeds 1 to 8.

With ``PARTITIONS`` at 6 the unit falls short of that goal.

===================================================  ====================================  ======
run of the testbench                                 blocks/cycle                          goal
===================================================  ====================================  ======
workload, both ports alternating two open tiles      1.896 (seeds 1 to 8: 1.857 to 1.951)  1.95
single tile, one tile at a time on each port         1.922                                 none
===================================================  ====================================  ======

The figures are from the RTL of commit ``dbb8908`` (``make throughput`` and the bench's ``single_tile`` run). The
spread over the seeds comes from the traffic alone, because the tile sizes and the reused addresses decide how many
partitions are busy at once. The bench's own workload run (seed 1) gives 1.903.

The cause is partition occupancy. Probe counters, run on an earlier RTL (before the issue register) with an earlier
version of the testbench, show that a tile holds its partition for about 1,384 cycles: 1,044 while it arrives, 312 from its tile-end block to
its last commit, waiting for kill masks, and 27 from the last commit to ``tile_done``. Tiles average 513 blocks with
their tile-end block, so at two blocks per cycle a new tile starts every 256 cycles and about 5.4 partitions are busy
on average. Four of them hold the tiles that are arriving, which leaves too little room for the drain, and the ports
wait for a free partition for about 11% of the steady window. That RTL gave 1.976 blocks per cycle on seed 1 with seven
partitions and 1.995 with eight, so the goal needs at least seven (finding DR15 of :doc:`design_review`). We keep
six because of the cell count (see Sizes), and record the shortfall.

Partition units
---------------

========================  ======================  ===========================================================
unit                      module                  contents
========================  ======================  ===========================================================
input stage               ``hsr_part_input``      input registers, 8-entry block FIFO with credit return, issue
                                                  slot arbiter, queue limit
depth test                ``hsr_depth_test``      eight 24-bit less-than compares, write masks, forwarding
scoreboard                ``hsr_scoreboard``      per block (128): written bit and 8-bit pending mask
tag writer                ``hsr_tag_writer``      committed tag writes, pending owner writes, lane release
feedback commit           ``hsr_feedback``        64-entry speculative queue, kill mask store, in-order retire,
                                                  token check
tile resolver             ``hsr_tile_resolver``   first and second pass, final and tile-done requests
ring node                 ``hsr_ring_node``       ``QUEUE_LIMIT``, ``TOKEN_ERRORS``, ``TILES`` and their crossings
========================  ======================  ===========================================================

Pipeline
~~~~~~~~

The issue slot takes one operation per cycle: a new block, a commit or a resolver read. A ready commit always wins
the slot, a new block comes next and a resolver read last. A commit that is ready when the tile-end block reaches the
slot also goes first. Every kind runs down the same three stages, so each memory sees at most one read and one write
per cycle.

#. Issue. The block address goes to the read ports of the depth, committed tag and pending owner macros, registered
   at the macro pins.
#. Read. Read data arrives 218 ps after the clock. The eight lanes are compared against it, or against a forwarded
   row, and the pass mask is formed.
#. Write. The masked depth and tag writes, the scoreboard update, the queue allocation and, for a punch-through block,
   the shade request.

Forwarding covers every pair of operations on one block address. When an operation follows one on the same address,
the older one's whole new row goes straight into the compare in the next cycle, and the younger one's read data is not
used. The row is the block as it will be written: depths, committed tags, pending owner slots, the written bit and the
pending mask. A bypass register holds the same row for one more cycle and covers an operation two behind, whose read
overlapped the older write. The operation one ahead takes precedence over the bypass register, and both over the macro
data. An operation that writes nothing (an opaque block with no passing lane, a first-pass read) does not forward. A
read and a write of one address in one cycle are therefore never relied on in the macros.

Written bit
~~~~~~~~~~~

Every block of the tile has a written bit in the scoreboard, and all 128 bits are cleared when the partition takes a
new tile. While a block's bit is clear, its stored row belongs to an older tile. The first opaque write to it writes
the whole row, with far depth in every lane that did not pass, and that whole row is what is forwarded. A punch-through
block that passes on an unwritten block writes far into the whole depth row, because its own depths wait in the queue
until commit. Since nothing passes a less-than test against far, a lane at far holds no fragment and the resolver
drops it. A new tile therefore needs no clearing pass.

Pending layer and queue
~~~~~~~~~~~~~~~~~~~~~~~

A punch-through block that passes in any lane takes the tail slot (head plus entries held) when it reaches the write
stage, and the slot number is written into
the pending layer for every passing lane. The pending layer holds the owner's slot (6 bits per lane), and the tag
stays in the queue entry with the eight depths, the pass mask and the block index (223 of 256 bits). The block's
pending mask in the scoreboard gets the passing lanes. Its shade request leaves in the same cycle, carrying the token
{partition, slot, block index}.

The queue retires in allocation order, whatever order the masks return in. A mask whose block index differs from the
one stored with its slot, or which names a slot that is not waiting, is dropped and counted in ``TOKEN_ERRORS``, and
the entry keeps waiting. When the entries held, counting punch-through blocks already in the read and write stages,
reach ``QUEUE_LIMIT`` (0 and values above 64 mean 64), every punch-through block waits in the issue slot until an
entry commits. A punch-through block also waits while its request
cannot be accepted by the output skid buffer.

Commit
~~~~~~

The head entry commits once its mask has arrived. When the mask is for the head, the commit issues straight from the
partition's input register, because the head's queue row is read ahead. The commit reads the block's depth row and
pending owner row and re-tests each surviving lane against the current depth. A lane whose fragment is nearer gets the
fragment's depth and tag in the committed layers, so a younger opaque fragment that passed in the meantime keeps its
lane when it is nearer. The commit releases a lane from the pending mask only where the pending layer still holds the
commit's own slot. Where a younger punch-through fragment took the lane, that fragment is still queued and the lane
stays pending. Two fragments of one draw may share a tag, which is why the release compares slots and not tags.

Tile resolver
~~~~~~~~~~~~~

The resolver starts when the tile-end block issues. Its reads go through the issue slot, so the forwarding also covers
a commit to the block that it reads.

* The first pass reads every written block in ascending block index and sends one final request with the lanes whose
  pending bit is clear and whose depth is not far. Lanes with the pending bit set are withheld. A final request
  carries at least one lane, so a block with none to send gets none.
* A commit issued before the first pass has read its block is seen by that read. A commit issued after the read
  leaves the block's pending bits set, so that the withheld lanes stay marked. No other record is kept.
* The commit decides this against a per-block flag that the first pass sets when its read of the block reaches the
  write stage. A first-pass read in the write stage while the commit is in the read stage counts as earlier, so the
  flag is forwarded like the row.
* Once the queue is empty, no commit is in flight and the last first-pass read has left the read stage, the second
  pass reads every block with a pending bit, sends those lanes that are not at far with their committed tags, and
  clears the bits.
* The tile-done request follows. ``tile_done`` pulses and ``TILES`` counts the tile once the request has left the
  partition.

Kill-mask latency
~~~~~~~~~~~~~~~~~

A kill mask's depth and tag are visible to the next test of its block within eight cycles of the return port. Every
register on the way sits in the column that holds the partition. The issue register ahead of the register files takes
the cycle that the plan kept spare, so the read addresses leave flops at the macro pins.

=====  ==========================================================================
cycle  register
=====  ==========================================================================
1      ``hsr_kill_rx`` receive register, within 350 ps of the port
2      station register of each column, after a spine-long repeated wire
3      partition input register
4      commit chosen in the issue arbiter when the token is the queue head
5      issue register, which drives the register files' read ports
6      depth and pending owner read, re-test
7      masked write
8      visible to the next test through the bypass
=====  ==========================================================================

Memories
--------

Every macro is 1R1W with a bit write mask. Read data is valid 218 ps after the read clock, and every input has 50 ps
of setup and hold. The Liberty views are typical only, so they take a 10% derate and every figure that rests on them is
an estimate. We model both macros ourselves (``rtl/macros``), since the kit's behavioural models do not match their
pins.

====================  ======================  ======  ===================  ====================
use                   contents per block      macro   count per partition  wrapper
====================  ======================  ======  ===================  ====================
depth                 8 x 24 bits             128x64  3, one byte of       ``hsr_sram_128x64``
                                                      every lane each
committed tags        8 x 16 bits             128x64  2                    ``hsr_sram_128x64``
pending owner slots   8 x 6 bits, in 16-bit   128x64  2                    ``hsr_sram_128x64``
                      fields
speculative queue     64 entries of 256 bits  64x64   4                    ``hsr_sram_64x64``
====================  ======================  ======  ===================  ====================

That is 11 macros per partition and 66 at six partitions.

Top units
---------

===================  =================  ===========================================================================
unit                 module             contents
===================  =================  ===========================================================================
distributor          ``hsr_dist``       rasterizer input registers, tile map, steering, credit counter per partition
spine station        ``hsr_station``    one per column: block, kill and reset registers for its two partitions,
                                        merge of their requests into the row's chain
shade output         ``hsr_shade_out``  lower row to ``shd0``, upper row to ``shd1``, skid buffers on ``shdN_ready``
kill receiver        ``hsr_kill_rx``    first register, broadcast to the stations, credit return
top ring node        ``hsr_ring_top``   ring entry and exit, ``ID``, ``PARTITIONS``, ``PART_ENABLE``,
                                        ``KILL_ERRORS``, reload after a core reset
===================  =================  ===========================================================================

Every path between the top and a partition starts or ends on a register in that column's station or in the
partition's input or output stage, so both ends of a boundary path hang on the same column branch of the clock tree
(Block partitioning and pin assignment, section 2.1). Long spine wires run from register to register inside the top.

Tile map
~~~~~~~~

The distributor keeps one entry per partition (open, ended, port, tile). The first block of a new tile takes a free
enabled partition, and successive new tiles alternate between the rows. A tile's entry is marked ended by its tile-end
block and stays until the partition's ``tile_done`` has pulsed and the tile's tile-done request has been transferred
on its shade port. A block whose tile matches an ended entry, or an entry that the other port opened, stalls its port
until then, so a returning tile address always starts a new pass in a free partition. The rasterizer rule that keeps the other-port stall free of deadlock is given with the
protocol models below. The distributor holds 8 credits per partition for its block FIFO and sends a block only with
a credit.

Kill-mask credits
~~~~~~~~~~~~~~~~~

A punch-through block owns its queue slot before its request leaves, so the receiver never has to hold a mask for
more than one cycle. The receiver keeps a count of credits owed to the shader. The count is 4 when reset ends, rises by
one for every mask taken and falls by one for every ``killN_credit`` pulse, and a pulse is sent in every cycle in which
the count is above zero. An initial credit and a returned one therefore never collide on the 1-bit wire. The receiver
also tracks the credits that the shader holds. A mask presented without one is dropped and counted in
``KILL_ERRORS``. A station passes on every mask of its row, and a partition keeps those whose token names its
``part_id``.

Orders that are free
--------------------

The interface note fixes every outcome where requests meet on one address or resource. The following orders are free,
and the model and the testbench accept either outcome:

* A queued punch-through fragment tied in depth with a younger opaque fragment. Which one is visible depends on when
  the kill mask returns relative to the opaque block's test.
* The order of a tile's final requests among themselves. The resolver happens to send them by ascending block index,
  first pass before second.
* The interleaving of requests of different partitions on one shade port, and any order between the two ports, except
  that no request of a new pass of a tile address leaves before the earlier pass's tile-done request.
* Which partition serves a tile, and so which shade port carries it, among the enabled partitions.
* Which port gets the last free partition when new tiles arrive on both ports in one cycle.
* Which of two passes of one tile address goes first when the block taken first stood behind another waiting block of
  its port.
* The order in which the shader returns kill masks. Commits follow allocation order, so the result does not depend
  on it except in the tie above.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` have no fixed phase. Ring settings reach ``clk`` as held data behind a toggle that crosses a
two-flop synchronizer (``hsr_sync``), and the core keeps its own copy of every setting. Counters go the other way as
snapshots under a request and acknowledge handshake. No setting crosses as a bare level.

Clock gates are the kit's ``ICGx1`` behind ``hsr_clock_gate``, with ``test_mode`` on the test enable, one per
register group with a common enable (block FIFO, queue state, scoreboard blocks, resolver, station registers).

Both resets are synchronous and pipelined, because the kit's scan flops have no asynchronous reset. Each reset is
registered at the top's port, again in the column station and once more inside the partition. The top's own units
take a reset delayed to match, so every unit of a domain leaves reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - reset alone
     - cleared
     - kept
     - traffic
   * - ``rst_n`` (core domain)
     - open tiles, tile map, block FIFOs and their credits, queues, pending state, requests in flight, kill credits
     - ring registers and counters
     - stops, with the rasterizers and the shader array reset at the same time, and the ring keeps running
   * - ``ring_rst_n`` (ring domain)
     - ring registers, ring-side snapshots, packets on the ring
     - the core's copies of the settings
     - tiles keep running

No port accepts a transfer while the logic behind it is in reset. Each port is closed by a reset register at its own
edge of the die, one pipeline stage after the pin's register, so ``rastN_ready``, ``shdN_valid`` and ``killN_credit``
fall at the second ``clk`` edge after ``rst_n`` is sampled low, one cycle before the logic behind them enters reset.
The raw pin never drives logic across the die, because that path would have to cross the spine in one cycle.
``ring_out_valid`` falls one ring cycle after ``ring_rst_n`` is sampled low.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles. A pulse must outlast the reset pipeline plus the longest chain
of registers that carries a pulse from one unit to another. With a one-cycle pulse, a partition could return a block
credit after the distributor had reloaded its counter, which would then read 9 for an 8-entry FIFO. Sixteen cycles
clear every such pulse with a margin. This is finding DR11 of the design review (:doc:`design_review`).

After a core reset the core reloads its copy of every setting from the ring registers. The reload starts once the
synchronized ring reset has been inactive for two ``clk`` cycles. The core then asks the ring side, through a toggle,
to publish every setting again and takes the published values. A ring reset that arrives during the reload sends it
back to waiting, and it starts again from the beginning. ``part_ready`` rises when a partition's reload is complete,
and ``rastN_ready`` first rises only after the top's reload and every ``part_ready``.

Ring reset
~~~~~~~~~~

A ring reset alone clears the ring registers and leaves traffic running on the core's copies. The core ignores the
setting crossings while the synchronized ring reset is active and for two cycles after it, so the reset values are
never taken by the core. Until software writes the settings again, the ring reads the reset values while the core uses
the ones written before. The counters restart from 0.

Floorplan
---------

The die holds two rows of three partitions above and below a horizontal spine that holds the top logic. The lower row
is placed R0 and the upper row MX, so every partition's pin edge faces the spine, and the pins of both rows sit at the
same x positions so that one station serves the two partitions of its column (Block partitioning and pin assignment,
section 3.3). Rasterizer ports and the ring are on the west edge, shade and kill ports on the east edge.

Partition
~~~~~~~~~

We size the partition from its contents at 54% utilization, counting standard cells with scan flops, taps and macros
over the core area (Performance, power and area targets). The frozen RTL gives 28,164 cells and 6,802 um2 at
synthesis, macros included (part-synth-02), and about 7,465 um2 once the flops are scan flops and the taps are in.
At 54% the core needs about 13,820 um2, and with the four-row core margin the die stays under the 14,600 um2 goal.

Macros: 7 x (8.36 x 33.6 um) 128x64 arrays (three depth, two committed-tag, two pending-tag) and 4 x (8.36 x 28.0 um)
64x64 arrays (the speculative queue), 2,900 um2. Each has about 210 signal pins on its west edge only, on M4: at a
0.144 um pitch (three M4 tracks) over 31.8 um of the 33.6 um edge, or at 0.096 um (two tracks) over 25.7 um of the
28.0 um edge, with both clock pins at the top of the range. Each array blocks M1 to M4, and its supply pins are M4
stripes across its whole width every 0.768 um, which the partition's M5 straps cross.

The first arrangement stood the macros in six columns of at most two on the south edge, in three facing pairs with a
logic channel inside each pair and a band along the spine edge (123.66 x 130.42 um, 48% at the floorplan). A column
is a wall on M1 to M4 below its top, and M5 runs north to south only, so every wide bus between the depth test, the
tag writer and the feedback commit left one channel's mouth, ran along the band and entered another's. It routed
with 2,774 violations after seven passes (part-route-06) and up to 5,788 after its ECO (part-eco-1), all at the two
mouths, even at 48% and a 60 um band. The partition floorplan is therefore designed again at 54% from the data flow.

Rules of the new floorplan:

* No macro column stands between two units that exchange a bus wider than about 32 bits. Columns stand on the
  partition's side edges and on the edge away from the spine, with their pins facing the logic, and the logic is one
  connected region that reaches the pin edge (north).
* Each unit sits beside the macros it reads and writes. The depth test and the feedback commit exchange the widest
  buses: the depth arrays' 3 x 64 read data, write data and masks (576 signals), the queue's 256-bit entries written
  and read (768 signals with masks), and the 192 speculative depths that the depth test hands to the queue and the
  commit hands back to the compare. The tag writer drives the four tag arrays (4 x 192 signals). The input stage, the
  scoreboard, the resolver and the output stage sit along the pin edge, with the ring node.
* A macro's pins are reached on M4 straight out of its edge, through the 1.08 um halo, and the wires turn onto M3 and
  M5 in the logic beside it. The stubs take one M4 track in three along a 128x64 array and one in two along a 64x64.
* The pin edge carries 477 signal pins on M5: 290 on the west half (block inputs, ring, scan) and 187 on the east
  half (shade requests, kill masks), with both clock pins at its middle. The pins keep 10.6 um from the side edges,
  so that each drops straight into the logic rather than over a macro column.

Two arrangements are built from one synthesis and compared at global route (overflow, the congestion map, placed and
global-route WNS, and the clock tree's latency and spread), and the one with the better figures is adopted and routed.

===================  ======================================  ======================================
                     ``sides``                               ``u``
===================  ======================================  ======================================
die, core            75.33 x 191.16 um, 73.17 x 189.00 um    103.734 x 138.24 um, 101.574 x 136.08 um
utilization          54.0% (13,829 um2 of core)              54.0% (13,822 um2 of core)
west edge            queue 0-2 (south), depth 0-2 above,     depth 0-2, MY, 100.8 um from the south
                     MY, 184.8 um                            edge
east edge            queue 3 (south), pending 0-1,           committed 0-1, pending 0-1, R0,
                     committed 0-1 above, R0, 162.4 um       134.4 um
south edge           nothing                                 queue 0-3 standing between the side
                                                             columns, R0 MY R0 MY, 28 um tall
logic region         54.3 um wide between the columns'       82.7 um wide above the queue, with three
                     halos over the full height, wider       16.4 um pin slots 28 um deep: depth 0
                     above the east column                   with queue 0, queue 1 with queue 2,
                                                             queue 3 with committed 0
pin edge             75.33 um: 290 west pins on 24.6 um      103.73 um: 290 west pins on 38.7 um
                     (57% of the M5 tracks there)            (36%)
top at six           (3 x 75.33 + 44) x (2 x 191.16 + 60)    (3 x 103.73 + 44) x (2 x 138.24 + 60)
partitions           = 119,400 um2                           = 119,530 um2
===================  ======================================  ======================================

In ``sides`` every macro faces the one logic strip. The depth test and the commit sit in its west half beside the
depth arrays and three queue arrays, the tag writer in its east half beside the tag arrays, and buses between them
cross the strip with no wall. About 1,180 wires cross between the depth test and the commit (queue writes, depth
writes, the hand-back of the speculative depths), which fill the west half's 1,200 vertical tracks on M3 and M5 unless
the placer spreads them over the whole strip's 2,640. The cost is height: the clock and the buses from the pin edge
reach 189 um down.

In ``u`` the queue's pins and the lowest 28 um of the two facing side columns' pins leave through the three slots.
Each slot carries 393 to 416 pin wires north out of a 28 um dead end, on about 725 M3 and M5 tracks after the
straps, 54 to 57% of them. The depth test sits west beside the depth arrays, the tag writer east beside the tag
arrays, and the commit above the queue; buses between them run through the open region above the queue, whose top is
108 um from the pin edge.

In both, the power grid's M5 straps run at a 3.984 um pitch (83 tracks) across the whole core, over the macros, so
two straps of each supply cross the supply stripes of every macro wherever it stands (Power grid). The clock pins at the middle of the pin edge feed a
tree that reaches every sink inside the one region, with no net leaving it.

Both arrangements were placed and routed globally from one synthesis (part-grt-12, part-grt-13). Both start at 54%,
meet setup after the tree and route globally without overflow, but the tall ``sides`` outline puts its clock's mean
arrival at 322.1 ps at SS, over the 300 ps budget, and needs every M5 track of the pin edge's west half for its pins.
We adopted ``u`` (291.3 ps, 48.7% of M3 and 18.0% of M5 used, against 51.9% and 24.3%). Its pin slots, which the
plan's review expected to crowd (FR4 of the design review), showed no overflow and no hot spot, and the router
finished it with no violation left after five passes (part-route-07), where the first arrangement kept 2,774 after
seven.

The pins' places are frozen from that routed run (``pin_placement_u.tcl``), so that the top is built against the
partition's final pins.

Top
~~~

Three columns of 103.734 um partitions with 10 um channels span 331.2 um, and two rows of 138.24 um beside a 40 um
spine span 316.5 um. With about 10 um margins the die is 350.838 x 336.42 um, 118,029 um2 against the 124,000 um2
goal. The partitions stand on the top's M5 track pitch, because their pins are M5 shapes that the placer otherwise
moves onto the tracks, so the channels measure 9.978 um, the spine 39.96 um and the margins 9.84 um east and west
and 9.99 um north and south (top-grt-7). The channels carry the top's power and a few of its cells.

The spine's height is set by the buses along it. About 900 wires run its length: the two 240-bit block buses, the two
160-bit request chains with their handshakes, the two kill broadcasts and the per-partition status lines. A 40 um
spine offers about 830 M4 tracks (48 nm pitch) and 620 M6 tracks (64 nm pitch), about 1,450 in all. The buses take
about 62% of them, which leaves the rest for the M6 straps, the spine logic's own routing and the turns into the
station pins. Buses are cut into registered segments at every station (Interconnect parasitics and on-chip buses).

The partition routes on M1 to M5, the top on M2 to M7, and M8 and M9 carry power only.

Clock tree
----------

The clock enters on the west edge at the spine's centre line. A buffered trunk carries it to the centre of the spine,
and a balanced tree reaches the three columns, where a short vertical branch feeds the upper and lower partition
clock pins and the station's registers. The partition's clock pin sits at the middle of its spine edge, and the
partition builds its own tree from it (Block partitioning and pin assignment, section 4.1). Clock buffers are LVT, and
clock wires are estimated on M5 and above.

Inside the partition every sink lies in the one logic region, so its tree is built from the clock pin with no net
leaving that region. Clock gates with more than 48 registers are cloned beside their registers, split in halves
along the longer side of their group, and the tree builder's delay buffers are replaced by delay set from timed
arrivals, with the leaf drivers sized toward the flops' mean (``clock_balance.tcl``). The ECO sizes the routed tree
again on the extraction (``clock_trim.tcl``). Ahead of that it repairs clock slew at the sinks: a leaf whose loads
see more than 70 ps at SS takes a larger buffer, and where no size is enough the farther half of its loads moves to
a second buffer among them. Built from a clean checkout, one leaf of seven flops over 27 by 15 um read 75.0 ps at TT
against 60 ps without this step (part-rebuild-1) and 50.4 ps with it (part-signoff-11).

The longest path from the clock port to a partition pin is about 310 um of wire on the 350.8 um die (175 um of trunk
to the spine's centre, 114 um to an outer column, 20 um of branch). The top's tree stage put the partition pins at
224.2 to 228.0 ps at SS (top-grt-7), so with the published 234.8 ps inside the partition the insertion is about
460 ps, and about 485 ps with the 5% late derate, under the 600 ps limit.

SRAM clock pins are taken off the macro tree and hung on the register tree, about 20 ps ahead of the flops. The early
edge eases the 50 ps hold at every SRAM input and gives the read path the same time back. SRAM input hold is fixed once
on each driving net, ahead of its fan-out to the macro pins.

The skew limit is measured at SS with the 5% derates, so the budget carries them. With about 200 ps of tree to the
partition pins and up to 300 ps inside, each side of a path across the levels has about 400 ps of unshared tree, and
5% of it early on one side and late on the other is about 40 ps (DR16 of :doc:`design_review`).

=============================================================  ====================================
budget                                                         value
=============================================================  ====================================
published partition latency, pin to sinks (routed, mean)       234.8 ps SS, 141.9 ps FF, within 10 ps
                                                               (at most 300 ps at SS)
sink spread inside a partition, flops and SRAM clock pins      at most 35 ps, with the SRAM offset
spread of arrival at the six partition clock pins              at most 5 ps
spread of the top's own sinks around their target              at most 10 ps
5% derates on the unshared tree                                about 40 ps
skew across partitions and top (5 + 10 + 35 + 10 + 40)         at most 100 ps
insertion to any flop or SRAM clock pin                        at most 600 ps, planned about 450 ps
=============================================================  ====================================

The published latency is the routed partition's mean from its clock pin to its flops, read by
``scripts/clock_report.tcl`` on sign-off's extraction of the signed-off database (release-3, ``make check-clocks``):
234.8 ps at SS and 141.9 ps at FF over 7,013 flops, with the 22 SRAM clock pins 19.6 ps ahead at SS. The first
arrangement's tree, with one region per channel and entry buffers at the channel mouths, gave 348.0 ps, because its balance delayed
the band's registers to meet the channel paths two trees deep (part-route-05). The one-region tree of the ``u``
floorplan needs no such delay: its balance target was 289.1 ps at the tree stage, counted from the clock source
(part-grt-13), and the tall ``sides`` outline's 323.0 ps (part-grt-12).

The report reads the spread on late arrivals: 47.8 ps at SS and 27.4 ps at FF (part-clock-1, on the extraction of
part-signoff-9), over the 35 ps budget at SS. At SS the flops lie within 21.9 ps (215.9 to 237.8 ps) and the SRAM
clock pins between 190.0 and 209.8 ps, 21.7 ps ahead of the flops on the mean; the three SRAMs on buffers of their own
are the earliest. At FF the SRAM pins lead by only 5.2 ps. Early and late arrival differ at one pin even with the
derates off, because the kit's Liberty gives each input pin a capacitance range and the early analysis takes its low
end (a BUFx16f input reads 1.64 fF early and 2.25 fF late). At ``u_depth_test/read_depths[60]`` that gives 23.6 ps
between the two analyses, so the report counts that difference with the derates in the skew and keeps it out of the
spread. Read as the earliest early arrival against the latest late one, the same sinks span 58.8 ps.

The top's trunks are built by hand to one tap a column, and its own registers are delayed to the partition pin
arrival plus the published latency. The ring clock has its own smaller trunk of the same layout, and ring paths
between partitions are closed for hold at both corners.

Partition port budgets
----------------------

One table serves every position. Times are in ps from the mean clock arrival at the partition's registers
(``at_mean_arrival``), in ``func`` mode unless noted. The SDC of ``hsr_part`` uses this table.

==================  ============================================  =====================  ============================
group               ports                                         input delay min / max  output delay min / max
==================  ============================================  =====================  ============================
block               ``blk_valid``, ``blk_data``                   0 / 400
kill                ``kill_valid``, ``kill_data``                 0 / 400
request ready       ``req_ready``                                 0 / 400
static              ``part_id``, ``rst_n``, ``test_mode``,        0 / 400
                    ``scan_en``
outputs             ``blk_credit``, ``req_valid``, ``req_data``,                         0 / 700 (300 ps left inside)
                    ``part_ready``, ``tile_done``
ring                ``ring_*`` on ``ring_clk``                    0 / 30% of 10 ns       0 / 30%
scan (``shift``)    ``scan_in`` / ``scan_out``                    0 / 30% of period      0 / 30%
==================  ============================================  =====================  ============================

Every input goes straight to a flop and every output leaves one, so the boundary is cut at registers on both sides.
An input that reaches the pin by 400 ps leaves the partition about 570 ps, after 30 ps of uncertainty, to reach its
first flop, and the top's 400 ps covers a station register's clock-to-output and the short wire from the station to
the partition pin, with a margin well above the 5% to 10% of the cycle that cross-boundary paths should keep (Block
partitioning and pin assignment, section 4.3). The minimum of 0 ps lets data change at the mean clock arrival. Hold on
boundary paths is fixed in the top, next to the receiving pins, and is recorded apart from setup because it closes
only in the integrated timing (Hierarchical STA context and IO budgets, section 2).

The partition's Liberty views are written one corner per session, from an SDC without ``set_driving_cell``. The top
is timed with them while we iterate, and flat timing over both levels with extracted parasitics decides (Hierarchical
interface models ILM and ETM, section 6).

Power grid
----------

=============  ========================================  =====================================================
level          layers                                    note
=============  ========================================  =====================================================
``hsr_part``   M1 and M2 rails, M5 straps                supply pins on M5, crossing the SRAMs' M4 supply pins
``hsr_top``    M1 and M2 rails in the spine, M6 over     M6 joins the partitions' M5 pins, M8 and M9 take the
               the partitions, M7 straps, M8 and M9      bumps
               mesh
=============  ========================================  =====================================================

The static IR-drop limit of 3% per rail is shared out as 1.0% inside the partition and 2.0% in the top, because the
two drops add (Hierarchical flow from synthesis to signoff, section 5.2). The first split gave the top 2.5% for the
SRAM current that it carries, but the routed partition's own M1 and M2 rails, fed only from M5 straps that must leave
most M5 tracks to signals, took 1.06% at a 5.4 um strap pitch (part-signoff-6). Each SRAM counts 3 mW, so the 11
macros of a partition draw 33 mW, 198 mW at six partitions.

The partition's straps are designed to its 1.0% share on the 54% outline, where the cell current per unit area is
about 12% higher than on the 16,128 um2 outline that gave 1.06%. The drop grows with the square of the strap pitch, so
the share allows a pitch of about 5.4 x (1.0 / (1.06 x 1.12))^0.5 = 4.96 um. The macros set a tighter one: each
register file's supply stripes span 8.168 um (64x64) or 8.264 um (128x64), and two 0.12 um straps of each supply land
on them wherever the macro stands only if twice the pitch is at most 8.168 - 0.12 = 8.048 um. We take 3.984 um, 83 M5
tracks, which puts the estimate at 1.06 x 1.12 x (3.984 / 5.4)^2 = 0.65%. Each pitch holds one VDD and one VSS strap
of 0.12 um with 0.072 um between them, 0.312 um of metal or about 8 of its 83 tracks once the neighbouring tracks are
counted, so the straps take 7.8% of M5's metal and about 10% of its tracks, and signals keep the rest.

The top is fed from bumps on M9 in rows at most 45 um apart, one of them on the spine's centre line, with the bumps
of a row at most 22.5 um apart and VDD and VSS alternating along each row and from row to row. That gives 72 bumps of
each rail on the 350.8 x 336.4 um die, and every point of the spine, its west end included, lies within 30.3 um of a
VDD bump and 29.5 um of a VSS bump (``bumps.py`` checks both, top-grt-7). The first array, a 45 um square grid of one
rail with the other's bumps at the square centres, left the spine's west end without a VSS bump in reach, where the
top's VSS drop was worst (2.30%, flat-4). Each 16 um pad feeds every M9 strap of its net that it covers. The sign-off tool's notes for ASAP7 give 1.3% of drop for such a grid at 1.6 W/mm2 with each
rail's bumps 50 um apart. The SRAMs alone draw 1.6 W/mm2 over our die, and we allow as much again for logic and
margin, 2.5 W/mm2 in all. The drop grows with the current density and with the square of the pitch, so 45 um gives
about 1.3% x (2.5 / 1.6) x (45 / 50)^2 = 1.6%, which leaves 0.4% of the top's 2.0% for the M7 and M6 straps down to
the partitions' M5 pins. At 55 um the same estimate reaches the whole share. The feed points are sign-off's power
sources in ``signoff/hsr_top.toml``, written by ``flow/hsr_top/bumps.py``.

Scan
----

We use full scan with one chain group per clock, so no chain crosses domains. Each level has one ``clk`` chain and one
``ring_clk`` chain. On ``hsr_top`` chain ``2k`` is the ``clk`` chain of level ``k`` and chain ``2k + 1`` its
``ring_clk`` chain, where ``k`` is 0 for the top and ``1 + p`` for partition ``p``, which makes the top's scan ports
2 x (``PARTITIONS`` + 1) wide. Flops are swapped for ``SDFH`` cells by a database script after floorplan and stitched
by location after global placement, because the stock scan replacement fails on ASAP7. After the clock tree both
levels stitch their chains again, gate group by gate group and leaf by leaf, so that a shift link seldom joins two
branches of the tree. At the top that took the hold buffers from 6,115 to 2,643 at global route (top-hold-1,
top-grt-8). In ``shift`` both clocks run
at 100 MHz and every clock gate is open through ``test_mode``.

Sizes
-----

Cells are counted at the flow's first synthesis, which maps without ABC and with an empty adder map, because the
stock mapping leaves the partition short of 1 ns at the slow corner (the sign-off tool's closing notes for ASAP7
recommend the same for timing). The counts below are from that mapping.

============  ============================  =====================================  ==============
level         planned                       first synthesis                        locked ceiling
============  ============================  =====================================  ==============
``hsr_part``  20,000 cells, 4,900 flops     27,766 cells, 6,216 flops, 274 clock   40,000 cells
                                            gates (part-synth-01)
``hsr_top``   12,000 cells                  20,831 cells at six partitions         24,000 cells
                                            (top-synth-2)
unit          172,000 cells and 88 macros   about 187,000 cells and 66 macros at
              at eight partitions           six partitions
============  ============================  =====================================  ==============

The partition has 6,216 flops against about 4,900 planned, and 274 clock gates. By unit its cells are the input
stage (6,562), feedback commit (5,557), scoreboard (4,547), depth test (4,062), output stage (2,510), tag writer
(1,808), tile resolver (1,647) and ring node (655). The top is 1.7 times its plan. About 6,500 of its registered bits
carry a select mux in front of the flop:

* station block select, 1,920
* merge buffers, 2,560
* distributor head, skid and bus registers, 1,440
* shade output, 640

``PARTITIONS`` is set within 6 to 8 to come nearest 172,000 cells. Six partitions give about 187,000 cells, seven
about 215,000 and eight about 243,000, so ``PARTITIONS`` is 6. The planned sizes are corrected to the counts above,
and nothing was padded or cut to reach them. At six partitions the unit does not reach the throughput goal (see
Traffic and throughput).

Protocol models
---------------

The kill-mask return, the in-order commit and the partition pipeline's bypasses are checked in Murphi before the RTL
of ``hsr_depth_test`` and ``hsr_feedback``. ``make model`` builds each verifier with rumur, compiles it with ``-O2
-mcx16``, runs it on 2 threads with a 300 s limit, and fails on an error, a deadlock, a timeout or a missing tool. It
runs outside CI. Fields that hold no information in a state are left undefined, so that equal states compare equal.
Both models pass.

================  ======================================================  =========  ============  ==========
model             sizes                                                   states     rules fired   time
================  ======================================================  =========  ============  ==========
``messages.m``    2 ports, 2 partitions on one row, 2 tile addresses,     6,970,914  33,252,257    155 s
                  port 0 interleaving 2 tiles, port 1 one tile per run,
                  at most 2 punch-through blocks per tile, 2 queue
                  entries, 4 credits
``pipeline.m``    2 blocks of 2 lanes, depths 0, 1 and far, tags 1 and    2,061,946  3,125,243     48 to 69 s
                  2 and a stale tag, 2 data blocks per tile, 2 queue
                  entries
================  ======================================================  =========  ============  ==========

The message model covers the rasterizer ports, the tile map, the partitions and the shader, which holds requests and
returns masks in any order. A message that a state does not expect is an error: a block after its tile's end, a block
of another tile in a partition, a mask for a slot that is not waiting or with the wrong block index, a request after
tile done, or a fifth credit at the shader. It checks that a tile address has at most one map entry, that each queue
slot has exactly one owner, that commits follow allocation order, that punch-through requests precede the finals and
tile done follows everything else of its pass, that two passes of one address never overlap on the shade port, and
that the credits owed, on the wire and held by the shader always add up to 4. The model sends each partition's
requests straight to the shader and frees a map entry when the shader takes its tile-done request, which is the rule
that the tile map keeps. The row chains and the output buffers between a partition and its port are not in the model,
and neither is the order in which two ports' blocks of one address are served, so ``test=pass_order`` and
``test=port_order`` check those.

The pipeline model clocks one partition cycle by cycle with its depth, tag, owner and scoreboard rows, the queue, the
issue slot, the forwarding and the bypass, and only the stalls stated in this document. Rows start with depth 0 and a
stale tag of an older tile, with the written bit clear. A read in the cycle in which the same row is written returns
an undefined row, so any reliance on it stops the search. It checks that every final carries the tag of the nearest
surviving fragment (or either tag in the free tie), that every visible lane is sent exactly once and never while its
mask is out, that no pending bit is left after the second pass, and that commits retire in allocation order. Both
models are checked for deadlock. The decisions that the pipeline model had to take are written into the pipeline
sections above (whole-row forwarding, slot by position, the full-queue count, the release flag and the start of the
second pass).

Each rule below was broken once in a copy of a model, which gave the counterexample shown. Each trace is a testbench
run.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - broken rule
     - shortest trace
     - run
   * - returned credit drives the wire apart from the initial credits
     - first mask returns while the initial credits still go out
     - ``test=core_reset``
   * - ended map entry does not stall its own port
     - tile-end-only tile on an address, then a new tile on it from the same port
     - ``test=reuse``
   * - block may join an entry that the other port opened
     - port 0 opens address 0, port 1 sends a tile on address 0
     - ``test=reuse``
   * - no one-cycle forwarding
     - two opaque blocks of equal depth back to back on one block
     - ``test=reuse``
   * - no bypass for the operation two behind
     - opaque block, one idle cycle, opaque block on one block
     - ``test=reuse``
   * - release by tag instead of slot
     - two punch-through blocks of one tag in one lane, the first commits and the first pass sends the lane
     - ``test=order``
   * - release after the first-pass read
     - first pass reads the block before its mask, the late commit clears the lane, the second pass skips it
     - ``test=order``
   * - no whole-row first write
     - one opaque block at depth 0 fails against the older tile's depth 0
     - ``test=reuse``
   * - tie exception removed from the checker
     - punch-through and younger opaque at equal depth, opaque wins
     - ``test=ties``

Rasterizer rule found by the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other-port stall can deadlock both ports. With three partitions, port 0 opens address 0 and port 1 opens address
1. Port 0 then starts a second tile on address 1 and waits for port 1's pass, and port 1 starts a second tile on
address 0 and waits for port 0's. Neither first tile can end, because its tile-end block is queued behind the waiting
block on its own port, and only buffering per tile at the port could resolve it. The model therefore assumes that a
port starts a tile whose address is still open on the other port (its tile-end block not yet sent there) only while
it has no other tile open. The interface states this as a rule for the rasterizer, and the testbench keeps it. The
stall on an ended entry is safe, because an ended pass drains without its port.

For the same reason every port that interleaves two tiles can hold one partition with an open tile while it waits for
a free one. Enabled partitions must therefore outnumber the ports that interleave, so at least three partitions must
be enabled in ``PART_ENABLE`` while both ports interleave. With fewer, both ports can stall until more partitions are
enabled. The model did not reach this case within five minutes (a run with two partitions and three addresses stopped
at 6.2 million states), and the rule rests on that argument.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The message model has one row, so one shade and one kill port, and no row alternation, ``PART_ENABLE`` or
  ``QUEUE_LIMIT``. Port 1 sends one tile per run, so only port 0 exercises the other-port rule.
* It has no opaque blocks, no depths or lanes, a block FIFO of one entry in place of eight, and no station registers
  or kill-mask latency. Visibility is checked in the pipeline model.
* Masks with a wrong token or without a credit are not sent, and resets of either domain and the ring are left out.
* The pipeline model holds one tile per run with two data blocks, so three fragments in one lane and three operations
  on one block in consecutive cycles are not covered. A run with three data blocks on one address was stopped at 5.4
  million states after 90 s. The shade port is always ready, and the scoreboard is modelled like an SRAM row with the
  same forwarding.
* Both models are cut to finish within five minutes on two threads, and larger sizes were not run.

Verification
------------

The Python reference model (``model/``) and the self-checking testbench ``tb/hsr_tb.sv`` follow this document and the
interface note. The testbench drives ``hsr_top``, tests each partition where it stands, and reads its vectors from
``tests/cases``, which ``model/gen_vectors.py`` writes. Every run checks every request against the model, the credits on
both kill ports and the counters at the end. It also checks that the passes of one tile address send their requests one
pass after another, in the order in which their ports took their first blocks, with ``rast0``'s pass first when both
ports took them in the same cycle. A first block that stood behind another block of its port may go after the other
port's pass, and the bench reads that from ``rastN_ready``, which is low exactly while a block stands behind the
port's head. The bench has twelve runs. The nine that both levels run take 22 to 24 s of simulation together in
Verilator (``signoff run signoff/hsr_top.toml --only bench``, and the same on ``hsr_part``), and ``test=pass_order``,
``test=port_order`` and ``test=held``, which run on ``hsr_top`` alone, add a few seconds.

======================  ===========================================================================  ==================
run                     stimulus                                                                     covers
======================  ===========================================================================  ==================
``test=workload``       both ports busy, each alternating two open tiles of 384 to 640 blocks, one   DR1, DR15
                        block in eight punch-through, shader latency 128 to 384 cycles, prints
                        ``FIGURE blocks_per_cycle`` over the steady window (goal 1.95)
``test=single_tile``    one tile of 448 to 576 blocks at a time on each port, prints its own figure  DR1
                        without a goal
``test=order``          punch-through blocks overlapping on four block addresses with masks back     DR7, DR12, DR14,
                        after 1 to 600 cycles, two punch-through blocks of one tag in one lane with  R1, R4
                        the first killed, pending lanes whose commit lands before and after the
                        first pass reads the block, an opaque block presented five cycles after a
                        mask, which must see its commit, tiles whose masks are all back before
                        the tile end, empty tiles
``test=ties``           punch-through and younger opaque fragments of equal depth under short (1 to  DR3, depth
                        10 cycles) and long (300 to 500 cycles) shader latency, either tag           compare
                        accepted, and depth pairs that differ first at every bit of the compare
``test=reuse``          two partitions enabled with queue limits of 2 and 1, one tile address after  DR2, R2,
                        another with partial coverage, the same block address back to back and two   forwarding,
                        apart, one tile address on both ports at about the same time                 second bypass,
                                                                                                     queue limit
``test=backpressure``   ``shdN_ready`` high in 45% of cycles with long stalls, masks returned after  request order,
                        1 to 400 cycles, one block in four punch-through, depths that share          output skid buffer
                        prefixes of every length
``test=core_reset``     non-default settings, ``rst_n`` alone in mid-traffic with the shortest       DR4, DR5, DR11,
                        legal pulse (16 cycles) and a longer one starting the cycle after a mask     DR13,
                        was taken, settings written during the reset, inputs driven during it, a     ``KILL_ERRORS``
                        mask for a waiting slot of partition 0 in the last cycle before ``kill0``
                        closes, a mask without credit in the first cycle after each reset and in
                        every cycle between credits spent at once, four reads of ``KILL_ERRORS``
                        per check while ``ring_clk`` (10.07 ns) slips against ``clk``
``test=ring_reset``     non-default settings, ``ring_rst_n`` alone in mid-traffic with a packet in   DR5, R3
                        flight, ring access in the first ring cycle after it, ring resets during
                        the reload after ``rst_n`` at ten offsets from 16 cycles before to 11 after
                        ``rst_n`` rises
``test=ring``           reads and writes of every register, unknown nodes, registers and ops,        ring, counters,
                        token and slot errors, every partition disabled and enabled again,           queue limit
                        ``QUEUE_LIMIT`` lowered below the entries held
``test=pass_order``     a tile address that returns while its earlier pass drains in partition 0     order of the
                        behind ``shd0`` held low, with the new pass steered by ``PART_ENABLE`` to    passes of a tile
                        the lower row's partition nearest ``shd0`` (4 at six partitions), to         at the shade
                        partition 1 from ``rast0`` and from ``rast1``, and to partition 1 from       ports
                        ``rast1`` while the earlier pass is still open
``test=port_order``     ``rast1`` takes a block of a tile that ``rast0`` has open, and ``rast0``     order of one tile
                        sends that tile twelve times back to back. The pass of ``rast1`` must have   address on both
                        sent its tile-done before the third pass of ``rast0`` sends a request.       ports, the skid
                        ``rast0`` then holds a returning tile address in its head register and       registers of both
                        takes the first block of a new tile into its skid register, and ``rast1``    ports, the tie
                        takes that tile five cycles later and then in the same cycle, where either   between the ports
                        pass may go first. Both ports take the first block of a new tile, and of a
                        returning one whose earlier pass still drains, in the same cycle, and
                        ``rast0``'s pass must go first. Last, the roles of the ports are swapped
                        (``rast1`` waits behind ``shd1`` held low, and ``rast0`` takes the new tile
                        five cycles after it).
``test=held``           ``rast1`` has an 80-block tile open, and ``rast0`` sends a lone tile-end     blocks held
                        block of it, which waits, and behind it a lone tile-end block of a second    behind a waiting
                        tile that ``rast1`` then opens, and in a second case the first block of a    block, no hang
                        new tile that both ports take in one cycle. Every pass must complete, and
                        a run with no transfer on any port for 1,000 cycles fails.
======================  ===========================================================================  ==================

Sign-off's coverage and mutant checks give these results in release-3, over the twelve runs of the top and the nine
of the partition
(``signoff run signoff/hsr_top.toml --only coverage`` and ``--only mutants``, and the same on ``hsr_part``). The
partition is tested where it stands, so its mutants are drawn from its own modules and caught by the same runs.

============================================  ==========  ==========  ==========
check                                         hsr_top     hsr_part    required
============================================  ==========  ==========  ==========
line coverage                                 99.7%       100%        90%
branch coverage                               99.6%       100%        90%
mutants caught, drawn over all modules        29 of 30    28 of 30    26 of 30
mutants caught, drawn in control logic        19 of 20    18 of 20    14 of 20
============================================  ==========  ==========  ==========

The lines left uncovered on the top are the saturation of ``KILL_ERRORS``, which needs 65,536 protocol errors. No
surviving mutant changes what the interface defines:

* A lost core reset of the depth-read enable (``hsr_part_input``) adds at most one depth read in the first cycle of
  the reset. No operation uses its data, because every operation after the reset reads its row again.
* Bit 0 of the partition number stuck at 1 in partition 3 changes nothing, because the top ties that bit to 1.
* The drain of a station's request merge with its main valid stuck high changes nothing, because the skid entry is
  never full while the main entry is empty and every use of the drain is gated by one of the two. The mutant check
  proves this in some runs and not in others, since its proofs are limited in time.
* An inverted write clock on one pending-tag macro moves its writes half a cycle earlier. Only a read of the same row
  in the same cycle could see that, and the bypass replaces every such read. Static timing judges this fault.
* A punch-through issue flag that is set instead of cleared by the core reset sends one punch-through with no lane
  down the pipeline as the reset ends. It writes far depth into one unwritten row and marks it written, which tests
  like an unwritten row, and no request or queue entry follows. The resolver then reads that row once more in the
  partition's next tile, which delays the tile's later requests by a cycle.
* A snapshot request that the ring reset does not clear, or that is inverted, changes only when the counter snapshots
  are taken. The first snapshot after a ring reset is published on the same ring cycle, and every read stays within
  the stated age of 8 ring cycles.

We made each of these by hand in a copy of the RTL and compared the ports (shade requests, credits, rasterizer
transfers and ring flits) with those of the unchanged RTL in all nine runs. They matched cycle for cycle, apart from
the delayed requests above in ``test=reuse``, and every run passed.

The eight-cycle kill-mask latency (DR7) cannot be seen at the ports, because a block takes longer from its port to its
test than a mask takes to become visible. ``tb/hsr_kill_latency.sv`` therefore watches the partition's issue and write
stages, and ``make kill-latency`` binds it into its own build of every bench run (the sign-off bench may not reach
inside the design). It judges each mask whose commit meets no older commit and fails above eight cycles. On the RTL of
the freeze every such mask takes exactly eight, and one extra register after the partition's kill input makes every
run fail at nine. The pipeline model checks the same order of stages. The flow covers findings DR6 to DR10.
The own floorplan check holds the placed partition in CI. On the routed levels, ``make own-scripts`` runs the scan
flush through every chain, the four-state reset simulation of both netlists, the clock report of each level and across
them, the top's IR solution, the targets that sign-off does not measure (hold-buffer share, SLVT share, channels,
utilization and the IR sum per rail, ``scripts/targets.py``), flat timing over both levels at SS and FF in both modes,
and the position table (``doc/positions.rst``). ``make check-bad-scripts`` feeds each of them a bad input, which it
must fail on.
