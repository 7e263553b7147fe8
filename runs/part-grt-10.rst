part-grt-10: a 60 um band (die 123.66 x 130.42 um)
==================================================

The reading of part-grt-09 was that the overflow is a lack of horizontal tracks in the band over the tag-layer
pair, through which every east-west wire between the depth channel, the tag writer and the queue channel must pass.
This trial gives the band 10 um more (die 123.66 x 130.42 um, core 1.08 to 129.34 um, ``HSR_BAND_DEPTH = 60``), with
the mouth blockage of part-grt-09 kept. The pins were left to the pin placer, since the frozen places lie on the
old die's edge.

Runs
----

A copy of the repository at 6fa1afe plus the mouth blockage and the larger die, with its own build folder, from
this session's ``1_synth.odb``: ``make -C flow BLOCK=hsr_part NUM_CORES=4 floorplan place cts grt``.

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-08 (50 um band)
     - part-grt-09 (50 um, mouth blockage)
     - 60 um band, mouth blockage
   * - utilization at the floorplan (check_floorplan.py)
     - 50%
     - 50%
     - 47.9%
   * - placed setup WNS (flow estimate, SS)
     - -12.56 ps
     - -3.35 ps
     - -91.23 ps
   * - tree target at SS, hold buffers
     - 289 ps, 2,869
     - 295.5 ps, 2,586
     - 324.3 ps, 1,339
   * - congestion records' overflow after 5 / 10 / 20 extra iterations
     - 1,883 / 1,417 / 1,320
     - 1,860 / 1,112 / 952
     - 758 / 135 / 2
   * - final overflow
     - 1,449
     - 1,223
     - **0**
   * - wire
     - 491,010 um
     - 472,952 um
     - 445,982 um
   * - setup / hold at global-route parasitics, before repair
     - -507.2 / -104.0 ps
     - -562.0 / -85.8 ps
     - -245.0 / -62.9 ps

With no overflow left, the stage ran its repair. Slew repair put 155 buffers on 89 nets (3 minutes). Setup repair
took the worst slack from -245 to -23.1 ps (total -70.7 ps) in about 830 iterations. Hold repair took the hold
total from -13.6 ns to -0.2 ns in about 2,000 iterations and then stood for 900 more at one endpoint
(``u_input/issue_tag[14]`` scan input, -33.8 ps), inserting and removing buffers (+1.7% area); the run was stopped
there, before its incremental route. A second global route with the hold repair bounded by ``-max_iterations
1200`` was still repairing hold after 1,530 iterations (total -613 ps), so the bound does not hold the hold loop;
it was stopped too. The stage now repairs setup only, leaving hold to the tree stage's repair and the ECO stage.
No detailed route of this floorplan has run, so ``5_1_grt.odb`` was not written; the top's trial on this
partition (top-grt-6) takes the partition's views from its clock-tree database.

Outcome
-------

Adopted: the 60 um band is the committed floorplan of the partition (``DIE_AREA``, ``CORE_AREA``,
``HSR_BAND_DEPTH``, ``HSR_UTILIZATION_TARGET = 48``), with the mouth blockage. The pins are frozen again from this
trial's placement (``pin_placement.tcl``), since the die's edge moved. The top's die grows by 20 um to take the taller
partitions. The partition's routed figures of part-route-03 and part-signoff-1 belong to the 50 um floorplan.
