top-signoff-3: the sign-off command on the top of the 60 um-band floorplan
===========================================================================

``signoff run signoff/hsr_top.toml -j 6 --record --out build/signoff/hsr_top`` on top-route-6's final database and
GDS (with part-route-04's GDS merged), with the partition's final views (``part_views.sh 6_final``, each corner in a
session of its own, with the routed SPEF) and the pending list of top-signoff-2. It took 100 minutes, most of them in the DRC deck. The verdict: SIGNOFF FAIL, 19 checks pass; macros fails (no
pending row covered it; one does now) and clocks fails only on its pending row, which no longer holds anything and
is removed; routing, ir, drc, lvs, slack, electrical, levels and goals are open on their rows.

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
   drc         68 markers on 278 of 1,386 windows, all inside        V6.S.1-2-3 31,132 in the top's grid,
               partition 3 (M4.S.2 38, M5.S.2 14, V4 12, M4.AUX 4)   and the partition's markers
   levels      the partition's own run is not a pass                 the same

Clocks pass now that the clock balance offers no BUFx2 or BUFx3 leaf driver, and the scan-output setup miss is gone
with the partition's scan-out buffer. The hold miss is the one path from a top port into partition 0's chain; flat
timing meets the partition's inputs there (flat-3), so the view and the netlist disagree on that pin, which has not
been traced. The macros check compares the final LEF with the abstract that the layout was placed and routed on, the
tree-stage one of part-grt-10: same pins, other obstruction outlines. Its row in ``signoff/pending`` says so;
``make signoff`` builds the top on the final views.

Figures written to ``runs/signoff.csv`` by ``--record``: setup slack +21.0 ps, hold slack -54.5 ps, power 650.1 mW,
wire 457,250 um, cell area 5,109.2 um2, die 132,050 um2, 29,706 timed endpoints, 20,950 cells at synthesis.

The V6 spacing markers of top-signoff-2 are gone: the grid's rail stacks now take the cut pitch.
