top-signoff-3: the sign-off command on the top of the 60 um-band floorplan
===========================================================================

``signoff run signoff/hsr_top.toml -j 6 --record --out build/signoff/hsr_top`` on top-route-6's final database and
GDS (with part-route-04's GDS merged), with the partition's final views (``part_views.sh 6_final``, each corner in a
session of its own, with the routed SPEF) and the pending list of top-signoff-2. It took DRC_MINUTES minutes.

.. code-block:: text

   check       top-signoff-3                                         top-signoff-2
   slack       setup met at every corner; hold -54.5 ps at FF,       setup -3.9 ps at scan_out[10]; hold met
               -26.8 ps at TT, scan_in[2] -> gen_part[0]/scan_in[0]
               (3 of 14,491 endpoints)
   clocks      pass                                                  99.2 ps of clock slew on 30 pins
   electrical  1 pin at 336 ps (input912/Y, port scan_in[7])         2 pins at 321 to 323 ps
   routing     16 router markers on M3, 11 traced shorts             11 markers
   lvs         1 short, VDD to VSS                                   1 short
   ir          8.13% VDD, 9.76% VSS ('tool:' row; own 1.41%, 2.29%)  8.87%, 8.22%
   macros      FAIL: 11 obstruction differences from the LEF the     pass
               layout was made with
   drc         DRC_FIGURES
   levels      the partition's own run is not a pass                 the same

Clocks pass now that the clock balance offers no BUFx2 or BUFx3 leaf driver, and the scan-output setup miss is gone
with the partition's scan-out buffer. The hold miss is the one path from a top port into partition 0's chain; flat
timing meets the partition's inputs there (flat-3), so the view and the netlist disagree on that pin, which has not
been traced. The macros check compares the final LEF with the abstract that the layout was placed and routed on, the
tree-stage one of part-grt-10: same pins, other obstruction outlines. Its row in ``signoff/pending`` says so;
``make signoff`` builds the top on the final views.

Figures written to ``runs/signoff.csv`` by ``--record``: RECORD_FIGURES.
