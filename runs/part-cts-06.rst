part-cts-06: the committed flow on the registered read ports
=============================================================

The RTL now registers the partition's read ports and queue buses. The committed flow ran from a clean
``build/hsr_part`` with ``make -C flow BLOCK=hsr_part NUM_CORES=8 synth floorplan place cts``, with the 50 um band
and the clock tree of part-cts-05. The tree is now built without non-default rules (part-grt-04).

The first clock-tree run stopped in hold repair at the default cap on new buffers, with every hold check already
met but not yet by the 10 ps margin:

.. code-block:: text

   final |  0 | 6654 |  0 | +6.0% |  6.045 | 0.000 | u_feedback/gen_slot[24].kill_stored[1]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The flow runs without a mode, so shift paths are repaired in the same pass, and 3,767 of the hold buffers drive a
scan input directly. ``post_cts.tcl`` now allows 30% new buffers (``-max_buffer_percent 30``), and the second run
finished:

.. code-block:: text

   [INFO FLW-0921] balance pass 0: target 301.3 ps, latest flop 301.3 ps, 60 nets delayed
   [INFO FLW-0922] 502 clock delay buffers inserted, 333 of them on leaf nets
   final |  0 |   68 |  4 | 0 | 4 | +0.0% | 0.831 | 0.0 | 0.0 | 0 |  (setup)
   final |  0 | 7260 |  0 | +6.5% | 10.001 | 0.000 |  (hold)

.. list-table::
   :header-rows: 1

   * - figure
     - placement (part-place-14)
     - clock tree, SS
     - clock tree, FF
   * - setup WNS / TNS (flow estimate)
     - -113.7 / -309.2 ps (``u_depth_test/write_punch`` to the tag writer)
     - +0.8 ps
     -
   * - flop latency min / mean / max
     -
     - 207.6 / 245.8 / 260.1 ps
     - 133.2 / 156.5 / 167.2 ps
   * - SRAM offset, sink spread
     -
     - -17.6 ps, 54.6 ps
     - -5.5 ps, 34.0 ps
   * - derated late insertion
     -
     - 273.1 ps
     - 175.6 ps
   * - hold buffers (area share), SLVT
     -
     - 7,260, 529 um2 (9.35%), 14.4%
     -
   * - area with taps and macros, cells
     - 7,493 um2, 30,736
     - 8,625 um2, 40,524
     -

Synthesis gave 28,164 cells (6,802 um2), the floorplan 52.0% and the placement 52.1%; ``make check-floorplan``
passes. The stages took 2.5, 4.1, 9.4 and 13.0 minutes at 8 threads.

What was not done
-----------------

* The hold buffers take 9.35% of the cell area, close to the 10% limit, and most of them serve the 10 ps hold
  margin on scan links. A smaller margin, or stitching the chains within a leaf of the tree, was not tried.
* The sink spread still misses the 35 ps budget at SS (figures from placement estimates).
