flat-3: flat timing, the clock report, the top's IR and the targets on the 60 um-band layouts
=============================================================================================

The own scripts on the routed partition (part-route-04, with part-signoff-3's netlist and extraction) and the
routed top (top-route-6, with top-signoff-3's), as ``flow/checks.mk`` runs them with ``CHECK_OUT=build/checks7``:
``check-flat`` (each corner and mode on its own command line, since the target stops at the first that fails),
``check-clocks-part``, ``check-clocks-top`` (slow, then fast on its own, for the same reason), ``check-ir-top`` and
``check-targets``.

Flat timing
-----------

.. code-block:: text

   corner mode   setup WNS   setup TNS     hold WNS   hold TNS
   SS     func   -99.0       -55,401.8     -40.3      -4,663.5
   SS     shift  +695.2      0             -40.3      -354.6
   FF     func   +89.3       0             -81.3      -191,655.4
   FF     shift  +836.7      0             -73.5      -12,722.4

   boundary hold at FF, func (ps)   inputs          outputs       ring
   position 0 .. 5                  +13.8 .. +25.4  +31.3 .. +37.0  +22.1 .. +66.9
   boundary hold at FF, shift       +57.7 .. +66.0  +31.3 .. +61.8  +22.1 .. +66.9
   boundary hold at SS, func        +93.7 .. +117.0 +48.2 .. +54.1  +58.8 .. +149.3

All design-level misses are inside the partitions, where they equal the partition's own sign-off (setup -102.2 ps
at SS, hold -81.3 ps at FF; flat setup is 3 ps better). Every boundary path meets hold and setup at every position.
In flat-2 (the 50 um band, top built on views without the extraction) every partition input missed hold at FF by
56.4 to 59.4 ps.

Clock report
------------

.. code-block:: text

   level / corner      pins (early..late)   own or partition sinks           spread   insertion   skew (derated)
   hsr_part SS         30.9 .. 36.7         239.9 / 308.2 / 408.8 (flops)    173.1    429.3       205.4
   hsr_part FF         17.6 .. 20.9         142.8 / 207.6 / 297.6            154.9    312.5       176.9
   hsr_top SS clk      208.6 .. 249.6       own 464.4 / 505.8 / 525.7        61.3     678.9 FAIL  230.9 FAIL
   hsr_top FF clk      132.1 .. 158.8       own 282.3 / 305.3 / 322.3        39.9     471.3       194.0 FAIL

   boundary hold from the views at FF: top to partition +21.6 .. +32.8, partition to top +29.9 .. +39.8,
   ring +20.4 .. +65.2 ps

Top IR
------

``check-ir-top`` on top-signoff-3's database, power table and the partition's 105.29 mW: 1.41% on VDD (9.84 mV) and
2.29% on VSS (16.0 mV), with 1,104 pieces of the partition's 46 supply pin shapes. Sign-off's figure on the same
files: 8.13% and 9.76%. The worst VSS node is ``clkbuf_leaf_0_u_dist/gen_input[1].head_clk`` at (9.61, 166.86) um,
at the west end of the spine; the partitions' own pins read at most 13.0 mV.

Targets
-------

.. code-block:: text

   channel           9.97 to 10.02 um                   <= 12 um  PASS
   hold buffer area  hsr_part 3.90% (210.5 um2)         < 10%     PASS
                     hsr_top 10.01% (511.3 um2)         < 10%     FAIL
                     unit 4.73% (1,774.1 um2)           < 10%     PASS
   SLVT cells        hsr_part 16.37%, hsr_top 0%, unit 14.05%   PASS
   utilization       hsr_part 53.30%, hsr_top 78.08%
   static IR drop    VDD 2.47% (1.06 + 1.41)            <= 3%     PASS
                     VSS 3.20% (0.91 + 2.29)            <= 3%     FAIL

The top's hold buffers rose from 8.39% (top-route-5) to 10.01%: its tree stage inserted 6,756 against the
tree-stage views, and its global route 258 more.
