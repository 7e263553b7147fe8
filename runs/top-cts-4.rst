Top clock trunk and balance for the taller partition
====================================================

The partition grew to 123.66 x 120.42 um for its 50 um band (part-grt-03), so the top's die grew by two
times 10.26 um to 412 x 300.52 um. Channels stay at 10 um (9.99 um as placed) and the spine at 40.23 um.
The partition enters by views of the band trial's clock-tree database (``build/exp_part``, stage ``4_cts``),
written by ``part_views.sh`` with ``HSR_PART_SOURCE`` pointing at it. Such a view's clock-tree path is the
tree's own, 176.7 ps minimum and 320.7 ps maximum at SS. A view of a tree database runs about 40 ps over that
of the routed partition, so every latency below is an estimate.

Trunk and taps
--------------

The stock tree builder served the partitions' pins and the top's registers from one root, and in top-cts-3 the
top's registers spread over 70 ps at SS and the ring clock's partition pins over 253 ps at global route.
``clock_trunk.tcl`` now builds both clocks' upper trees before the tree builder runs:

- a trunk of BUFx12f (LVT) from the west port along the spine's centre line to the middle column, one stage
  every 120 um at most, and from there a branch of two stages to each column;
- at each column a tap that drives both partitions' clock pins directly and one root for the top's own
  registers of that column;
- the tree builder then builds only below those roots and below the 41 clock gates (``-clk_nets``).

The ring clock's trunk is built the same way 8 um below the centre line. The stage was chosen on the placed
top by building the trunk alone and timing the pins: BUFx12f every 120 um reached the outer pins in 275 ps at
SS, against 284 to 343 ps for BUFx8, BUFx10, BUFx16f and BUFx24 at 90 to 135 um and for INVx11 and INVx13 at 70 to
135 um (all with the signal wire estimate of the first runs, see below).

After the tree, ``clock_balance.tcl`` sets the top's own registers to the partition pins' mean arrival plus the
view's latency, at SS, in rounds: early partition pins get a buffer ahead of the pin, each column root gets a
chain of buffers until its latest leaf is within 20 ps of the target, and every leaf is then trimmed by a buffer
ahead of its registers or by a change of its driver's size (table measured at SS on a leaf of 12 registers:
from -8 ps for a BUFx12f to +10 ps for a BUFx2 against a BUFx8).

Results
-------

top-cts-4 and top-grt-3 in ``build/top3_a``, clock figures at SS in functional mode (mean of early and late
arrival):

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-4 (placement parasitics)
     - top-grt-3 (global-route parasitics)
   * - partition ``clk`` pins
     - 258.1 to 262.0 ps
     - 210.6 to 231.6 ps
   * - top registers (5,950), min / mean / max
     - 560.5 / 575.8 / 589.2 ps
     - 516.8 / 538.1 / 568.0 ps
   * - target (pin mean plus 320.7 ps)
     - 580.7 ps
     - 539.5 ps
   * - partition ``ring_clk`` pins
     - 263.3 to 270.9 ps
     - 247.8 to 269.3 ps
   * - top ring registers (79)
     - 351.8 to 357.7 ps against 332.1 ps
     - 308.6 to 317.5 ps
   * - setup WNS / TNS (SS)
     - -118.6 / -375.1 ps
     - -24.8 / -42.5 ps
   * - hold WNS (FF)
     - +3.0 ps
     - +8.4 ps
   * - hold buffers
     - 6,606 (10.2% of the top's cell area)
     - 6,929 (10.6%)

The worst setup path in top-cts-4 is ``scan_in[12]`` from the west edge to partition 5's ``scan_in[0]`` on the
east side, which timing repair at global route shortened. At global route the worst are the shade skid gate's
enable behind ``shd1_ready`` (-24.8 ps) and ``scan_out[8]`` (-7.1 ps).

Three faults showed in these figures:

- The trunk's nets were made in the database as signal nets. The wire estimate therefore used the signal
  resistance (32 ohm/um), and the router took them as signals. Routed, the long branches came out about 45 ps
  faster than estimated, and the middle column, which had been given delay to match them, ended 20 ps late at
  global route. The trunk's nets are now clock nets, and the clock wires are estimated on M5 (vertical) and M6
  (horizontal). With both, the outer columns' pins read 215 ps instead of 275 ps at placement.
- The ring registers arrived 20 to 25 ps after their target, because their roots already sat later than the
  pins plus the ring latency (64.2 ps) and the balance could only add delay. When most of a clock's own sinks are
  late, every partition pin of that clock now gets a buffer instead.
- Leaves already driven by the slowest size in the table stayed up to 20 ps early, and the RVT delay buffers used
  for large steps scale differently at FF, where the top's registers spread over 35 ps. Such leaves now get
  another buffer, and only LVT buffers are used.

The hold buffers are above the 10% target. Most of them sit on scan inputs and on input ports, whose 0 ps
minimum counts from the mean register arrival while the 5% derates act on about 540 ps of tree.

The balance first called ``estimate_parasitics`` in every round and legalized the placement between two passes.
Once the trunk's nets were clock nets, the stage stopped in the timing update of the ninth or thirteenth round, or
at the first change after the legalization, also when the change was repeated::

   [ERROR EST-0104] inconsistent parasitics state

Each clock now gets two passes of eight rounds, each with one estimate at its start, and the resizer keeps the
parasitics of the nets that it changes up to date in between. The rounds run without legalization, which the
stage does once after timing repair. A second pass that stops with the error leaves the first pass's result.

Not checked
-----------

FF and TT latencies of the views against the partition's own report, flat timing, shift mode, and the balance
after detailed routing.
