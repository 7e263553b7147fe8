Partition positions
===================

This file is written by ``scripts/position_table.py`` from the flat timing and clock reports of run release-4. Times are in ps, from the ``clk`` port, on the late arrival with the 5% derate.

Clock by position
-----------------

The published partition latency is 234.8 ps at SS and 141.9 ps at FF from the clock pin to the mean sink, with a tolerance of 10 ps, nominal; with the late derate that flat timing applies it reads 246.5 ps and 149.0 ps. The routed partition alone gives 234.7 ps at SS and 141.9 ps at FF. The top places its own flops 246.5 ps behind the partition pins, and its flops' mean arrival at SS is 472.3 ps, so the pins' balance target is 225.8 ps. Latency is the mean sink arrival inside the copy less its pin's, spread runs over its flops and register files, and insertion is its latest sink. Spread and the pins' spread are judged nominal, the derated figures divided by the late derate, against 35 ps and 5 ps.

========  ======  ==========  =========  ============  ======  ==========  =========  ============
position  pin SS  latency SS  spread SS  insertion SS  pin FF  latency FF  spread FF  insertion FF
========  ======  ==========  =========  ============  ======  ==========  =========  ============
0         231.6   242.6       39.3       488.4         152.0   148.5       30.9       314.3
1         233.0   242.7       39.3       489.9         154.0   148.6       30.9       316.4
2         231.5   245.4       39.3       491.1         141.0   149.1       30.9       303.9
3         231.2   245.4       39.3       490.8         140.7   149.2       30.9       303.7
4         230.5   244.8       39.3       489.5         149.1   149.0       30.9       311.9
5         230.6   244.8       39.3       489.6         149.1   149.0       30.9       311.9
========  ======  ==========  =========  ============  ======  ==========  =========  ============

Boundary hold by position
-------------------------

Worst hold slack of the paths into each copy, out of it and along the ring through it, in flat timing.

========  ================  =======  ========  =======  ========
position  paths             SS func  SS shift  FF func  FF shift
========  ================  =======  ========  =======  ========
0         top to partition  133.6    168.7     44.8     64.5
0         partition to top  53.6     86.4      27.8     47.6
0         ring              146.2    146.2     65.7     65.7
1         top to partition  124.1    165.5     39.3     62.4
1         partition to top  54.7     91.3      30.2     50.6
1         ring              192.1    192.1     88.6     88.6
2         top to partition  126.9    164.2     44.1     75.8
2         partition to top  61.1     87.9      26.3     44.6
2         ring              180.1    180.1     89.4     89.4
3         top to partition  128.2    166.9     43.7     70.8
3         partition to top  56.7     87.8      23.7     44.2
3         ring              180.1    180.1     89.4     89.4
4         top to partition  132.1    162.4     43.8     63.6
4         partition to top  51.5     129.0     27.5     68.4
4         ring              191.8    191.8     88.7     88.7
5         top to partition  130.2    164.5     40.5     65.6
5         partition to top  52.8     131.2     28.9     69.0
5         ring              88.1     88.1      37.9     37.9
========  ================  =======  ========  =======  ========

Whole unit
----------

Insertion is the latest ``clk`` sink of the unit and spread the late arrivals' range, from flat timing. Skew with no credit is the latest late arrival less the earliest early one, from flat timing. Skew with the trunk credited is the clock report's across both levels (``scripts/clock_report.tcl``), which takes the derates only on the unshared tree, as the specification's skew budget counts them, and is the figure judged; the trunk shared by every path is worth 14.9 ps at SS. The limits are 600 ps and 100 ps.

======  =====  =========  ========  =============  ==========  ===============  ====================
corner  mode   setup WNS  hold WNS  clk insertion  clk spread  skew, no credit  skew, trunk credited
======  =====  =========  ========  =============  ==========  ===============  ====================
SS      func   -0.1       23.8      491.1          41.9        100.7            83.1
SS      shift  758.5      30.4      480.5          31.4        90.2             none
FF      func   175.8      8.3       316.4          43.7        79.2             66.6
FF      shift  873.9      10.4      310.7          38.0        72.8             none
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
* position 2 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 3 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 4 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* position 5 sink spread 37.4 ps nominal (39.3 ps derated) against 35 ps at SS
* flat setup -0.1 ps at SS func
