Partition positions
===================

This file is written by ``scripts/position_table.py`` from the flat timing and clock reports of run hsr_top. Times are in ps, from the ``clk`` port, on the late arrival with the 5% derate.

Clock by position
-----------------

The published partition latency is 225.0 ps at SS and 136.7 ps at FF from the clock pin to the mean sink, with a tolerance of 10 ps, nominal; with the late derate that flat timing applies it reads 236.2 ps and 143.5 ps. The routed partition alone gives 234.7 ps at SS and 141.9 ps at FF. The top places its own flops 236 ps behind the partition pins, and its flops' mean arrival at SS is 461.9 ps, so the pins' balance target is 225.9 ps. Latency is the mean sink arrival inside the copy less its pin's, spread runs over its flops and register files, and insertion is its latest sink. Spread and the pins' spread are judged nominal, the derated figures divided by the late derate, against 35 ps and 5 ps.

========  ======  ==========  =========  ============  ======  ==========  =========  ============
position  pin SS  latency SS  spread SS  insertion SS  pin FF  latency FF  spread FF  insertion FF
========  ======  ==========  =========  ============  ======  ==========  =========  ============
0         230.1   244.8       39.3       489.1         149.1   149.0       30.9       311.9
1         229.7   244.9       39.3       488.8         148.7   149.0       30.9       311.5
2         229.1   246.5       39.3       489.8         136.6   149.2       30.9       299.6
3         229.7   246.6       39.3       490.5         136.7   149.2       30.9       299.7
4         231.9   244.8       39.3       490.9         150.4   149.0       30.9       313.2
5         231.8   244.9       39.3       490.8         150.3   149.0       30.9       313.1
========  ======  ==========  =========  ============  ======  ==========  =========  ============

Boundary hold by position
-------------------------

Worst hold slack of the paths into each copy, out of it and along the ring through it, in flat timing.

========  ================  =======  ========  =======  ========
position  paths             SS func  SS shift  FF func  FF shift
========  ================  =======  ========  =======  ========
0         top to partition  121.8    153.6     38.7     59.8
0         partition to top  64.5     103.8     32.9     53.6
0         ring              142.1    142.1     64.9     64.9
1         top to partition  115.2    154.0     39.5     61.7
1         partition to top  68.4     101.4     36.3     51.4
1         ring              192.8    192.8     88.3     88.3
2         top to partition  119.2    155.8     41.9     74.1
2         partition to top  69.5     99.8      29.1     49.2
2         ring              184.6    184.6     91.6     91.6
3         top to partition  118.8    157.4     41.1     68.0
3         partition to top  69.0     96.7      27.8     47.2
3         ring              184.6    184.6     91.6     91.6
4         top to partition  121.6    156.3     36.8     62.0
4         partition to top  62.6     138.5     30.9     71.8
4         ring              192.2    192.2     90.8     90.8
5         top to partition  121.7    158.1     37.1     65.5
5         partition to top  62.0     137.4     32.4     70.0
5         ring              87.3     87.3      36.0     36.0
========  ================  =======  ========  =======  ========

Whole unit
----------

Insertion is the latest ``clk`` sink of the unit and spread the late arrivals' range, from flat timing. Skew with no credit is the latest late arrival less the earliest early one, from flat timing. Skew with the trunk credited is the clock report's across both levels (``scripts/clock_report.tcl``), which takes the derates only on the unshared tree, as the specification's skew budget counts them, and is the figure judged; the trunk shared by every path is worth 14.9 ps at SS. The limits are 600 ps and 100 ps.

======  =====  =========  ========  =============  ==========  ===============  ====================
corner  mode   setup WNS  hold WNS  clk insertion  clk spread  skew, no credit  skew, trunk credited
======  =====  =========  ========  =============  ==========  ===============  ====================
SS      func   17.0       21.6      490.9          41.6        107.4            88.8
SS      shift  758.5      29.8      479.0          29.5        88.8             none
FF      func   179.1      3.0       313.2          44.5        79.6             67.6
FF      shift  873.9      10.1      307.4          38.8        73.2             none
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

* position 0 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 1 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 2 latency 246.5 ps against 236.2 +/- 10 ps at SS
* position 2 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 3 latency 246.6 ps against 236.2 +/- 10 ps at SS
* position 3 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 4 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 5 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
