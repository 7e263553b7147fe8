flat-1: flat timing and the per-position clock report on the first routed levels
================================================================================

The own scripts ran on the routed partition (part-route-03) and the routed top (top-route-4). The top's sign-off
run had not ended, so its netlist and parasitics are the flow's (``6_final.v`` and ``6_final.spef``, one
extraction for both corners), while the partition's are sign-off's (``layout/final.v``, ``parasitics/SS.spef`` and
``FF.spef``). Commands as in ``flow/checks.mk`` (``check-flat``, ``check-clocks``) with the top's two paths
replaced:

.. code-block:: text

   FLAT_TOP_NETLIST=build/hsr_top/results/asap7/hsr_top/base/6_final.v
   FLAT_TOP_SPEF=build/hsr_top/results/asap7/hsr_top/base/6_final.spef
   CLOCK_SPEF=build/hsr_top/results/asap7/hsr_top/base/6_final.spef        (top clock report)

A fault in ``flat_timing.tcl`` showed in the first pass: the design's worst slack was taken from the first path
group that ``find_timing_paths`` returned, not from all of them, so at SS in ``func`` it printed +710.3 ps with a
total negative slack of -1,796,709 ps. The script now takes the least slack over every group, and the runs were
repeated. Its bad-input cases are unchanged.

Flat timing
-----------

.. code-block:: text

   corner mode   setup WNS   setup TNS        hold WNS   hold TNS
   SS     func   -507.7      -1,796,709.4     -378.2     -355,375.4
   FF     func    -99.5         -28,171.4     -250.1     -374,091.0
   SS     shift  +710.3               0.0     -378.0      -31,381.6
   FF     shift  +851.1               0.0     -250.1      -56,162.0

Boundary paths by position at FF in ``func`` (ps): inputs into the partition miss hold at every position (-48.1 to
-59.1, worst at position 1), outputs meet hold by 26.1 to 39.6, the ring by 25.8 to 74.9; boundary setup is met at
both corners (inputs 200.7 ps at SS at worst, position 3). The input hold misses follow from the partition's routed
clock: the top was balanced to the tree stage's views (latency 243 ps at SS), while the routed partition's sinks
arrive 186 to 387 ps after its pin.

Clock report
------------

.. code-block:: text

   partition (sign-off extraction)  SS mean 255.4 ps, spread 200.7 ps;  FF mean 161.3 ps, spread 170.3 ps
   top, SS   own registers 437.1 to 493.1 ps (spread 56.0); partition pins 240.5 to 245.8 ps (late)
             insertion 388.0 to 652.0 ps, worst 652.0 ps against 600 ps (FAIL)
             skew with derates 249.3 ps against 100 ps (FAIL)
   top, FF   insertion worst 460.4 ps (PASS); skew with derates 208.0 ps (FAIL)
   boundary hold per position at FF, from the views: top to partition 54.3 to 58.6 ps, partition to top
             34.4 to 43.4 ps, ring 32.3 to 82.2 ps

The report's boundary hold comes from the partition's Liberty view, whose clock-tree path at FF is 128 to 172 ps,
and it disagrees with flat timing on the inputs (met by 54 ps there, missed by 59 ps flat); flat timing, which
sees every sink of the routed tree, governs.
