Eastonite-HSR interface
=======================

This note gives what is seen at the ports and registers of ``hsr_top`` and of the hardened partition ``hsr_part``.
A testbench can be written from it alone. Every port is registered at the unit's edge, so a transfer is decided by the
values sampled at a rising edge of its clock. The shade-request outputs are the one exception in form: ``shdN_ready``
goes straight into a flop, so ``shdN_valid`` and ``shdN_data`` leave a three-entry buffer through a select of flops. The design behind these ports is described in the Eastonite-HSR
specification.

Top-level ports
---------------

Traffic runs on ``clk`` (1.000 ns in ``func``, 10.0 ns in ``shift``). The register ring runs on ``ring_clk`` (10.0 ns),
which has no fixed phase to ``clk``. Both resets are active low and are sampled by their own clock. The budget column is
the time that the outside of the unit takes, from the clock edge, in ``func`` mode. Its minimum is 0 ps for every port,
so an input may change at the clock edge and an output must not be relied on before it. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 8 46

   * - port
     - dir
     - width
     - clock
     - edge
     - budget outside, notes
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, enters at the spine's centre line
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps, core reset, at least 16 cycles low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - west
     - 30% of the ring period, ring reset
   * - ``rast0_valid``, ``rast1_valid``
     - in
     - 1
     - ``clk``
     - west
     - 450 ps
   * - ``rast0_data``, ``rast1_data``
     - in
     - 240
     - ``clk``
     - west
     - 450 ps, block format below
   * - ``rast0_ready``, ``rast1_ready``
     - out
     - 1
     - ``clk``
     - west
     - 450 ps, from a flop
   * - ``shd0_valid``, ``shd1_valid``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps, ``shd0`` carries the lower row's partitions (even numbers), ``shd1`` the upper row's (odd numbers)
   * - ``shd0_data``, ``shd1_data``
     - out
     - 160
     - ``clk``
     - east
     - 500 ps, shade request format below
   * - ``shd0_ready``, ``shd1_ready``
     - in
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``kill0_valid``, ``kill1_valid``
     - in
     - 1
     - ``clk``
     - east
     - 650 ps, ``killN`` returns masks for requests that left on ``shdN``
   * - ``kill0_data``, ``kill1_data``
     - in
     - 24
     - ``clk``
     - east
     - 650 ps, kill mask format below
   * - ``kill0_credit``, ``kill1_credit``
     - out
     - 1
     - ``clk``
     - east
     - 650 ps, a one-cycle pulse is one credit
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - 30% of the ring period
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - 30% of the ring period
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - 30% of the ring period, from a flop
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - west
     - 30% of the ring period, from a flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 2 x (``PARTITIONS`` + 1)
     - both
     - west
     - 30% of the shift period in ``shift``
   * - ``scan_out``
     - out
     - 2 x (``PARTITIONS`` + 1)
     - both
     - west
     - 30% of the shift period in ``shift``

``PARTITIONS`` is a parameter of ``hsr_top`` from 6 to 8 (6 by default, as built). Partition ``p`` stands in column
``p / 2`` (counted from the west) and in row ``p % 2`` (0 is the lower row, 1 the upper row).

Block format
------------

A block is a 4x2-pixel group of one 32x32 tile. Lane ``i`` is the pixel at ``x = i % 4``, ``y = i / 4`` of the block.
The block index within the tile is ``data[6:0]``, that is ``{row, column}``.

.. list-table:: ``rastN_data``
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [2:0]
     - block column
     - x / 4 within the tile, 0 to 7
   * - [6:3]
     - block row
     - y / 2 within the tile, 0 to 15
   * - [21:7]
     - tile address
     - 15 bits
   * - [29:22]
     - coverage
     - bit ``i`` set: lane ``i`` has a fragment
   * - [221:30]
     - depths
     - lane ``i`` at ``[30 + 24i +: 24]``, unsigned, smaller is nearer
   * - [237:222]
     - tag
     - 16 bits, shared by every lane of the block
   * - [239:238]
     - class
     - 0 opaque, 1 alpha-tested, 2 discarding, 3 tile end

Classes 1 and 2 behave alike and are called punch-through below. Depth ``24'hFFFFFF`` is far. A fragment passes only
when it is strictly nearer than the depth held for its lane, so a fragment at far never passes and a lane at far holds
nothing. A tile-end block carries only its tile address, and its other fields are ignored.

Shade request format
--------------------

.. list-table:: ``shdN_data``
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [1:0]
     - kind
     - 0 final (visible tags), 1 punch-through (shade, then return a kill mask), 2 tile done, 3 never sent
   * - [23:2]
     - block address
     - ``{tile, row, column}`` as in the block; ``{tile, 7'b0}`` for tile done
   * - [31:24]
     - lane mask
     - final: the lanes sent; punch-through: the lanes that passed; tile done: 0
   * - [159:32]
     - final payload
     - tag of lane ``i`` at ``[32 + 16i +: 16]``
   * - [47:32]
     - punch-through payload
     - the block's tag
   * - [63:48]
     - punch-through payload
     - return token ``{partition[2:0], queue slot[5:0], block index[6:0]}``

Bits that the kind does not use, and the tags of lanes outside the lane mask, are undefined.

Kill mask format
----------------

.. list-table:: ``killN_data``
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [7:0]
     - kill mask
     - bit ``i`` set: the shader discarded lane ``i``
   * - [23:21]
     - partition
     - token ``[15:13]``
   * - [20:15]
     - queue slot
     - token ``[12:7]``
   * - [14:8]
     - block index
     - token ``[6:0]``

Bits ``[23:8]`` are the return token exactly as bits ``[63:48]`` of the request carried it. Kill bits of lanes outside
the request's lane mask are ignored.

Handshakes
----------

Rasterizer and shade-request ports use valid/ready. A transfer takes place at a rising edge of ``clk`` at which valid
and ready are both high. Once valid is raised, it stays high and the data stays unchanged until the transfer. Ready may
rise and fall in any cycle, and it never depends on valid in the same cycle, because it leaves a flop. These rules bind
the rasterizer on ``rastN`` and the unit on ``shdN``.

The rasterizer must keep these rules on each port:

* A tile arrives on one port only. Its blocks come in order and the tile-end block closes it.
* A port interleaves the blocks of at most two open tiles.
* A tile with no block but its tile-end block is legal. It takes a partition and yields only the tile-done request.
* A port may start a tile whose address is still open on the other port (from the transfer of its first block to the
  transfer of its tile-end block) only while it has no other tile open. The new tile's first block waits for the other
  port's pass, and a port with a second open tile would hold that tile's tile-end block behind the waiting block, so
  two ports doing this to each other would both wait for good. A tile whose first blocks both ports take in one cycle
  is open on neither port before that cycle, so either port may start it, and port 0's pass goes first unless port 0's
  first block is held behind another waiting block of its port, when either may go first.

The unit sustains two blocks per cycle (one on each port) when each port alternates block by block between two open
tiles, so that no partition is offered more than half a block per cycle. This holds with ``PARTITIONS`` at 8, the shade
ports ready, one block in eight punch-through and kill masks returned 128 to 384 cycles after their requests. With
``PARTITIONS`` at 6, as built, the unit falls short of it, as the specification records. A port that sends one tile at
a time offers its partition a block every cycle, and the partition then takes about 1 / (1 + f) blocks per cycle (0.89
to 0.96 at one block in eight punch-through), where f is the share of the tile's blocks whose commits fall while the
tile is still arriving. No rate is promised for that traffic.

A port's ready falls while no partition is free for a new tile, while the block's tile is held by an entry that has
ended or that the other port opened, and while the partition's block FIFO has no credit.

Function at the ports
---------------------

A tile pass runs from a tile's first block to its tile-end block. For each lane of each block of a pass, the visible
fragment is the nearest surviving fragment. Opaque fragments survive, and a punch-through fragment survives unless its
kill mask discards its lane. Among fragments of equal depth the oldest is visible, with one exception: where a
punch-through fragment ties with a younger opaque fragment while the punch-through one still waits for its kill mask,
either may be visible. A lane with no fragment nearer than far is not sent. A pass never sees the data of an earlier
pass, even when its partition held the same tile address before.

Requests of one partition leave on its row's port in this order:

#. Punch-through requests, in the order in which their blocks passed (which is queue allocation order). Each is sent
   when its block is tested, before the tile ends. A punch-through block with no passing lane sends nothing.
#. After the tile-end block, final requests. Every visible lane of the pass is sent exactly once, with the tag of its
   visible fragment. A block has at most two final requests: one with the lanes that were already final when the
   resolver first read it, and one with the remaining lanes once every kill mask of the tile has committed.
#. One tile-done request, after every other request of the pass.

The order of a tile's final requests among themselves is free. The resolver sends them in ascending block index, first
pass then second pass, but a testbench must accept any order. Requests of different partitions interleave freely on a
port, and the two ports keep no order between them, with one exception: no request of a new pass of a tile address
leaves, on either port, before the earlier pass's tile-done request has been transferred. Final and tile-done requests
carry no pass number, so this order is how a shader tells two passes of one address apart. Which partition serves a tile, and therefore which shade port
carries its requests, is free as long as the partition is enabled in ``PART_ENABLE``.

Kill masks and credits
----------------------

The shader returns one kill mask for every punch-through request, on the port with the same number as the shade port
that carried the request. Masks may return in any order. A partition commits them in its queue's allocation order,
whatever the order of return, so the visible result does not depend on it (apart from the tie above).

Each kill port has its own credits:

* When the unit leaves reset, its receiver owes the shader 4 credits.
* The receiver sends one ``killN_credit`` pulse in every cycle in which it owes a credit, and never more than one.
* Every mask that it takes makes it owe one more credit, because it holds no mask for more than a cycle.
* The shader may present a mask (``killN_valid`` high for one cycle) only while it holds a credit, and spends one per
  mask. It holds a credit from the cycle after its pulse. It therefore never holds more than 4.
* A mask presented while the shader holds no credit is a protocol error. It is dropped, it earns no credit, and
  ``KILL_ERRORS`` counts it.
* A mask whose partition field names a partition of the other row, or one that ``PARTITIONS`` leaves out, is taken
  (and owes its credit) and then dropped, because no partition accepts it.
* A mask whose block index differs from the one stored with its queue slot, or which names a slot that is not waiting
  for a mask, is dropped and counted in that partition's ``TOKEN_ERRORS``. The queue entry keeps waiting for a correct
  mask, so a shader that never sends one holds the partition busy until ``rst_n``.

The credits cover the round trip of the wire across the GPU. A mask presented in cycle m is taken at the edge that ends
it and its credit pulse is in cycle m + 3, so the unit's part of the loop is 2 cycles. Four credits sustain one mask
per cycle on a port if the loop outside the unit is 2 cycles or less, counted from the edge that launches a credit
pulse to the edge that captures the mask that spends it. With 3 cycles outside, a port takes four masks in every five
cycles. The workload needs far less (about one mask in eight blocks).

Register ring
-------------

The ring is a daisy chain on ``ring_clk``: ``ring_in``, the top node, partitions 0 to ``PARTITIONS - 1``, the top
exit, then ``ring_out``. Every node forwards every flit one ring cycle later, so a flit leaves ``ring_out``
``PARTITIONS + 2`` ring cycles after it entered. A packet is two flits on consecutive ring cycles with valid high, the
header and then the data. Packets may follow each other without a gap. A header whose next cycle carries no valid flit
is forwarded unchanged and has no effect.

.. list-table:: Ring header
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - [15:14]
     - op
     - 0 read, 1 write, 2 and 3 passed on unchanged
   * - [13:10]
     - node
     - 0 top, ``1 + p`` partition ``p``; a packet for a node that does not exist returns unchanged
   * - [9:8]
     -
     - zero, ignored
   * - [7:0]
     - register
     - register number within the node

The addressed node writes its register on a write and forwards the packet unchanged. On a read it replaces the data flit
with the register's value, zero-extended to 16 bits. Reading an unknown register returns 0, and writing one has no
effect.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 6 8 16 8 18 44

   * - node
     - reg
     - name
     - access
     - value after ``ring_rst_n``
     - meaning
   * - 0
     - 0x00
     - ``ID``
     - RO
     - 0x4853
     - identifies the unit
   * - 0
     - 0x01
     - ``PARTITIONS``
     - RO
     - ``PARTITIONS``
     - number of partitions built
   * - 0
     - 0x02
     - ``PART_ENABLE``
     - RW
     - low ``PARTITIONS`` bits set
     - bit ``p`` set: new tiles may be steered to partition ``p``; bits at ``PARTITIONS`` and above read 0 and
       ignore writes
   * - 0
     - 0x03
     - ``KILL_ERRORS``
     - RO
     - 0
     - masks presented without a credit, both ports, saturating at 0xFFFF
   * - ``1 + p``
     - 0x00
     - ``QUEUE_LIMIT``
     - RW
     - 64
     - queue entries that the partition may hold; bits [6:0] are kept, and the core takes 0 and values above 64 as 64
   * - ``1 + p``
     - 0x01
     - ``TOKEN_ERRORS``
     - RO
     - 0
     - masks dropped by the token check, saturating at 0xFFFF
   * - ``1 + p``
     - 0x02
     - ``TILES``
     - RO
     - 0
     - tiles resolved, wrapping, counted when the tile-done request leaves the partition (a core reset can drop the
       request of a tile already counted)

Settings (``PART_ENABLE`` and ``QUEUE_LIMIT``) cross to ``clk`` as held data behind a synchronized toggle, and the core
keeps its own copy of each. A write reaches the core's copy within 5 ``clk`` cycles after the ring edge at which the node takes
the write's data flit. The counters are counted in ``clk`` and reach the ring as snapshots under a request and acknowledge handshake
that repeats without pause, so a read returns a value at most 8 ring cycles old.

Disabling a partition in ``PART_ENABLE`` does not stop the tile that it holds. If every partition is disabled, each
port stalls at its next new tile. A port that stalls holds the waiting block and at most one block after it, because
ready leaves a flop and a skid register takes the block that was already on its way. Lowering ``QUEUE_LIMIT`` below
the number of entries held stops new allocations (a punch-through block then waits in the issue slot) until enough
entries have committed. ``PART_ENABLE`` must keep at least three partitions enabled while both ports interleave two
tiles (two while only one port does), because a port that waits for a free partition holds the tile end of its other
open tile behind the waiting block.

Resets at the ports
-------------------

``rst_n`` is the reset of the GPU's core domain, and the rasterizers and the shader array are reset with it. A reset
"ends" at the first ``clk`` edge that samples ``rst_n`` high. The ring is reset alone by ``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - while ``rst_n`` is low
     - after ``rst_n`` ends
     - while ``ring_rst_n`` is low, and after
   * - ``rastN_ready``
     - low
     - low until every partition and the top have reloaded their settings from the ring registers, then as traffic
       allows
     - unchanged; traffic runs on the core's copies of the settings
   * - ``rastN_valid``, ``rastN_data``
     - ignored
     - a block presented in the first cycle waits, because ready is still low
     - unchanged
   * - ``shdN_valid``
     - low, every request is dropped
     - low until a new tile produces a request
     - unchanged
   * - ``killN_valid``, ``killN_data``
     - ignored, not counted
     - a mask before the first credit pulse is a protocol error (dropped and counted)
     - unchanged
   * - ``killN_credit``
     - low
     - 4 pulses on consecutive cycles, starting as soon as the receiver leaves reset
     - unchanged
   * - ``ring_out_valid``
     - ring traffic continues
     - ring traffic continues
     - low while ``ring_rst_n`` is low; a packet in flight is lost
   * - ring registers
     - kept
     - kept
     - reset to the values in the register table

The columns above hold from the second ``clk`` edge after ``rst_n`` is sampled low, because each port is closed by a
reset register at its own edge of the die. The logic behind a port enters reset one cycle later, so no port is open
while it is in reset. ``ring_out_valid`` falls one ring cycle after ``ring_rst_n`` is sampled low. A packet may enter
``ring_in`` in the first ring cycle after ``ring_rst_n`` ends.

``rst_n`` must stay low for at least 16 ``clk`` cycles. A core reset drops every open tile, queue entry, block in flight
and credit. The ring registers keep their values, and the core reloads its copies from them before ``rastN_ready``
first rises. The reload starts once the synchronized ring reset has been inactive for two ``clk`` cycles. A ring reset
that arrives during the reload restarts it, and ``rastN_ready`` stays low until a reload completes. Both counters and
settings keep their values across a core reset.

A ring reset alone clears the ring registers and the ring-side snapshots, and drops any packet on the ring. Tiles keep
running with the core's copies of the settings. The core ignores the setting crossings while the synchronized ring reset
is active and for two cycles after it, so after a ring reset the ring registers read their reset values while the core
still uses the settings written before. Software that needs the two to agree rewrites the settings. The counters
restart from 0.

Requests that meet on one address or resource
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - Two blocks of a tile with the same block address, back to back at the depth test
     - As if tested one after the other. The second is tested against the row that the first wrote, without a stall.
   * - The same, with one operation between them
     - As above. The second bypass covers the pair.
   * - A commit and a new block ready in the same cycle, on the same address or not
     - The commit takes the issue slot and the block issues one cycle later, tested against the committed row.
       Visible results follow the function rule.
   * - A queued punch-through fragment and a younger opaque fragment of equal depth in one lane
     - Order free: either tag may be visible, depending on when the kill mask returns.
   * - A younger punch-through fragment of equal depth to an older fragment that is visible or queued
     - The older fragment is visible unless it is discarded.
   * - Two kill masks for one partition in one cycle
     - Cannot happen. A partition takes masks only from its row's port, which carries one mask per cycle.
   * - Kill masks that return out of allocation order
     - Each waits for the older ones. Commits stay in allocation order.
   * - Two blocks for one partition in one cycle
     - Cannot happen. A partition holds one tile, which arrives on one port.
   * - The resolver's read and the last commit of a block
     - Every visible lane is sent once, with its committed tag. A commit issued before the first-pass read of the block
       is seen by that read. A commit issued after it leaves the block's pending lanes set, and the second pass sends
       them.
   * - A commit and a resolver read ready in the same cycle
     - The commit takes the issue slot.
   * - A tile end with commits still queued
     - The first pass sends the lanes that are not pending. Once the tile's last commit is done, the second pass sends
       the rest and then the tile-done request.
   * - A tile address that returns while its earlier pass still drains
     - The block may be taken into the port, with at most one more block behind it, and it then waits there, with
       ready low, until the earlier pass's tile-done request has left on its shade port. The new pass then takes a free
       partition and starts from empty depth.
   * - A block of a tile that the other port has open
     - The block waits at its port until that pass's tile-done request has left on its shade port.
   * - Blocks of one tile address waiting on both ports
     - The one taken into its port first goes first (port 0 first if both were taken in the same cycle). A block held
       behind another waiting block of its port does not hold back the other port's block of its tile, so either may
       go first.
   * - New tiles on both ports in one cycle with one partition free
     - One port gets it and the other waits. Which port is free.
   * - A ring reset during the settings reload after ``rst_n``
     - The reload waits for the ring reset to end plus two cycles and then starts again. ``rastN_ready`` stays low
       until it completes.
   * - A ring write to a setting during the reload
     - The core's copy ends equal to the ring register.
   * - ``shdN_ready`` held low
     - Requests wait. Commits go on, so every kill mask for a request that has left is taken. Blocks stall once their
       partition cannot send a punch-through request.

Partition ports
---------------

``hsr_part`` has the same ports in every position. Every input is captured by a flop and every output leaves a flop.
The port budgets are given in the specification, in one table for every position.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - notes
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - clock pins at the middle of the spine edge
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - already pipelined by the top and registered once more inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - [0] the ``clk`` chain, [1] the ``ring_clk`` chain; ``scan_out`` is tied low in the RTL
   * - ``part_id``
     - in
     - 3
     - partition number, tied by the top
   * - ``blk_valid``, ``blk_data``
     - in
     - 1, 240
     - a block from the column's station, block format
   * - ``blk_credit``
     - out
     - 1
     - pulse: one entry of the 8-entry block FIFO is free again
   * - ``req_valid``, ``req_data``
     - out
     - 1, 160
     - shade request to the station, request format
   * - ``req_ready``
     - in
     - 1
     - from a station flop
   * - ``kill_valid``, ``kill_data``
     - in
     - 1, 24
     - kill mask from the station, from its row's port only
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``, from flops
   * - ``part_ready``
     - out
     - 1
     - high once out of reset and the settings are reloaded
   * - ``tile_done``
     - out
     - 1
     - pulse: the tile has ended, every punch-through block has committed and the last request has left; the
       partition is free

The station sends a block only while it holds a credit for the partition's FIFO. The distributor starts with 8 credits
for each partition after ``rst_n``. A tile's map entry, and with it the partition, is freed once the partition's
``tile_done`` has pulsed and the tile's tile-done request has been transferred on its shade port.

Scan
----

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz. Each level has one chain for each
clock, so no chain crosses domains. On ``hsr_top``, ``scan_in[2k]`` and ``scan_out[2k]`` are the ``clk`` chain of level
``k`` and ``[2k + 1]`` its ``ring_clk`` chain, where ``k`` is 0 for the top and ``1 + p`` for partition ``p``. Chains
are stitched by location after placement, so their order and length are set by the layout.
