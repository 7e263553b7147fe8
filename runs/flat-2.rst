flat-2: flat timing, the clock report and the targets on the routed top of top-route-5
=====================================================================================

The own scripts ran on the routed partition (part-route-03, with sign-off's netlist and extraction of its run) and
the routed top (top-route-5, with top-signoff-2's netlist and extraction), as ``flow/checks.mk`` runs them:
``check-flat``, ``check-clocks``, ``check-targets`` and ``check-scan-top``, with ``CHECK_OUT=build/checks6``.

Faults found and mended
-----------------------

- ``check-flat`` stops at the first corner and mode that fails, so the other three were run by the same command
  lines one at a time (a report for each).
- ``flat_timing.tcl`` read the SDC without ``clock_tree_built``, so the port budgets counted from the ideal clock
  edge instead of the mean register clock, and every top input missed hold at FF by about 250 ps
  (``rast0_data[1]`` to ``u_dist/gen_input[0].skid_q[1]``: input delay 0 against 300.5 ps of clock). The script
  now sets it, and the figures below are from the run after that change; the boundary figures did not move.
- The partition's views for the top were written without the routed extraction (``part_views.sh`` copied the
  stage's database and SDC only, so the abstract step estimated placement wires). For ``blk_data[177]`` the fast
  view gave a hold of 97.6 ps and a longest clock-tree path of 172.4 ps; written again with the SPEF
  (``build/hsr_top/part_views_spef``) the same view gives 217.1 ps and 300.8 ps (slow: 121.1 to 245.9 ps, and
  249.8 to 386.4 ps). That is the gap between the clock report's boundary hold from the views (+52.7 ps at FF,
  position 1) and flat timing (-59.4 ps). ``part_views.sh`` now carries the SPEF; the top has not yet been repaired
  against such views.

Flat timing
-----------

.. code-block:: text

   corner mode   setup WNS   setup TNS       hold WNS   hold TNS
   SS     func   -506.5      -1,641,508.7    -52.5      -5,273.3
   FF     func    -83.1         -12,568.7    -112.8     -133,803.8
   SS     shift  +710.3              0.0     -52.5          -652.6
   FF     shift  +851.1              0.0     -90.9      -34,941.4

The worst setup and hold paths lie inside the partitions, as in the partition's own sign-off run (-510.2 ps,
-113.6 ps). Boundary paths by position at FF in ``func`` (ps): inputs into the partition miss hold at every
position (-56.4 to -59.4), from the station's ``block_q`` registers (clock 264 ps) to the partition's
``u_input/block_data`` registers (clock 423.7 to 440.8 ps), which the routed partition's tree reaches late;
outputs meet hold by 29.5 to 44.5, the ring by 25.6 to 86.4. At SS every boundary path meets setup and hold. In
``shift`` the inputs meet hold at FF (+46.9 to +54.1 ps); why the two modes differ there was not traced.

Clock report
------------

.. code-block:: text

   partition (sign-off extraction)  SS mean 255.4 ps, spread 200.7 ps; FF mean 161.3 ps, spread 170.3 ps;
                                    port_hold from the inputs -93.4 ps at FF
   top, SS   own registers 436.8 to 507.3 ps (spread 70.4); partition pins 233.1 to 239.8 ps (late)
             insertion 381.2 to 646.0 ps, worst 646.0 ps against 600 ps (FAIL)
             skew with derates 249.1 ps against 100 ps (FAIL)
   top, FF   own registers 262.5 to 308.2 ps; insertion worst 462.0 ps (PASS); skew with derates 203.9 ps (FAIL)
   boundary hold per position from the views, SS: top to partition 158.1 to 174.5 ps, partition to top 65.9 to
             80.2 ps, ring 76.4 to 188.7 ps; FF (position 1): 52.7, 39.0, 93.1 ps

Targets (targets.py)
--------------------

.. code-block:: text

   hold buffer area   partition 3.89%, top 8.39%, unit 4.48%          < 10%     PASS
   SLVT cells         partition 16.10%, top 0.00%, unit 13.91%        <= 35%    PASS
   channels           9.97 to 10.02 um                                 <= 12 um  PASS
   static IR drop     VDD 9.92% (1.06 + 8.87), VSS 9.13% (0.91 + 8.22) <= 3%     FAIL

Scan flush on the routed top with the partition's netlist in every copy: all 14 chains pass (``check-scan-top``).
