Partition positions
===================

This file is written by ``scripts/position_table.py`` from the flat timing and clock reports of run release-1 (the fifth start, on the top after its last ECO round, with the release partition). Times are in ps, from the ``clk`` port, on the late arrival with the 5% derate.

Clock by position
-----------------

The published partition latency is 225.0 ps at SS and 136.7 ps at FF from the clock pin to the mean sink, with a tolerance of 10 ps, nominal; with the late derate that flat timing applies it reads 236.2 ps and 143.5 ps. The routed partition alone gives 225.5 ps at SS and 137.1 ps at FF. The top places its own flops 236 ps behind the partition pins, and its flops' mean arrival at SS is 422.6 ps, so the pins' balance target is 186.6 ps. Latency is the mean sink arrival inside the copy less its pin's, spread runs over its flops and register files, and insertion is its latest sink. Spread and the pins' spread are judged nominal, the derated figures divided by the late derate, against 35 ps and 5 ps.

========  ======  ==========  =========  ============  ======  ==========  =========  ============
position  pin SS  latency SS  spread SS  insertion SS  pin FF  latency FF  spread FF  insertion FF
========  ======  ==========  =========  ============  ======  ==========  =========  ============
0         193.5   232.1       46.4       437.7         126.9   143.4       25.7       280.7
1         193.3   232.2       46.4       437.6         126.8   143.4       25.7       280.6
2         191.5   235.6       46.4       439.3         114.8   144.0       25.7       269.2
3         191.9   235.7       46.4       439.8         115.2   144.0       25.7       269.6
4         191.5   232.9       46.4       436.5         124.9   143.6       25.7       278.9
5         191.4   233.0       46.4       436.5         124.9   143.5       25.7       278.8
========  ======  ==========  =========  ============  ======  ==========  =========  ============

Boundary hold by position
-------------------------

Worst hold slack of the paths into each copy, out of it and along the ring through it, in flat timing.

========  ================  =======  ========  =======  ========
position  paths             SS func  SS shift  FF func  FF shift
========  ================  =======  ========  =======  ========
0         top to partition  124.5    168.7     33.4     65.7
0         partition to top  60.7     102.4     40.3     50.8
0         ring              144.5    144.5     66.2     66.2
1         top to partition  117.4    158.6     32.5     62.1
1         partition to top  62.3     103.1     36.0     51.6
1         ring              175.4    175.4     81.4     81.4
2         top to partition  116.3    165.5     39.4     70.8
2         partition to top  66.5     93.0      28.4     43.3
2         ring              174.2    174.2     79.8     79.8
3         top to partition  117.5    162.2     41.6     66.3
3         partition to top  70.8     89.2      31.1     40.8
3         ring              174.2    174.2     79.8     79.8
4         top to partition  125.0    168.0     35.6     62.5
4         partition to top  58.0     124.5     33.9     79.2
4         ring              175.9    175.9     79.8     79.8
5         top to partition  121.8    167.3     35.5     61.1
5         partition to top  56.8     124.4     34.3     74.9
5         ring              76.3     76.3      32.5     32.5
========  ================  =======  ========  =======  ========

Whole unit
----------

Insertion is the latest ``clk`` sink of the unit and spread the late arrivals' range, from flat timing. Skew with no credit is the latest late arrival less the earliest early one, from flat timing. Skew with the trunk credited is the clock report's across both levels (``scripts/clock_report.tcl``), which takes the derates only on the unshared tree, as the specification's skew budget counts them, and is the figure judged; the trunk shared by every path is worth 13.6 ps at SS. The limits are 600 ps and 100 ps.

======  =====  =========  ========  =============  ==========  ===============  ====================
corner  mode   setup WNS  hold WNS  clk insertion  clk spread  skew, no credit  skew, trunk credited
======  =====  =========  ========  =============  ==========  ===============  ====================
SS      func   -5.9       26.6      439.8          49.7        103.0            86.3
SS      shift  765.0      28.0      433.2          43.0        96.4             none
FF      func   182.8      5.0       280.7          37.9        70.8             58.7
FF      shift  884.6      5.0       279.1          35.6        67.9             none
======  =====  =========  ========  =============  ==========  ===============  ====================

Partition port budgets
----------------------

Every position takes the same budgets, counted from the mean register clock of its copy, in ``func``.

==============  =========  ========  =======  =======
ports           direction  clock     max, ps  min, ps
==============  =========  ========  =======  =======
blk_data        input      clk       400      0
blk_valid       input      clk       400      0
kill_data       input      clk       400      0
kill_valid      input      clk       400      0
part_id         input      clk       400      0
req_ready       input      clk       400      0
rst_n           input      clk       400      0
scan_en         input      clk       400      0
scan_in         input      clk       400      0
test_mode       input      clk       400      0
ring_in_data    input      ring_clk  3000     0
ring_in_valid   input      ring_clk  3000     0
ring_rst_n      input      ring_clk  3000     0
scan_in         input      ring_clk  3000     0
blk_credit      output     clk       700      0
part_ready      output     clk       700      0
req_data        output     clk       700      0
req_valid       output     clk       700      0
scan_out        output     clk       700      0
tile_done       output     clk       700      0
ring_out_data   output     ring_clk  3000     0
ring_out_valid  output     ring_clk  3000     0
scan_out        output     ring_clk  3000     0
==============  =========  ========  =======  =======

Misses
------

* position 0 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* position 1 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* position 2 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* position 3 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* position 4 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* position 5 sink spread 44.2 ps nominal (46.4 ps derated) against 35 ps at SS
* flat setup -5.9 ps at SS func
