part-grt-09: a soft blockage over the depth channel's mouth, with frozen pins
===========================================================================

The detailed route of part-route-03 left 54% of its violations in the 20 um square over the depth channel's mouth
(x 20 to 40, y 60 to 80 um), where placement had packed the input stage at 87 to 98% cell density. This trial keeps
global placement out of the mouth with a soft blockage 12 um deep above the band's edge, from the depth channel's
west edge to the tag-layer column (x 10.52 to 40.86, y 68.30 to 80.30 um; ``channels.tcl``, ``HSR_MOUTH_DEPTH``).
It also ran with the pins frozen at part-route-03's places (``pin_placement.tcl``) and the new scan-out buffers.

Run
---

A copy of the repository at b1061ea plus the blockage, with its own build folder, from this session's
``1_synth.odb``: ``make -C flow BLOCK=hsr_part NUM_CORES=6 floorplan place cts grt``. The copy's clock-tree database
was written by an earlier state of ``scan.tcl`` that marked the scan-out buffers don't-touch; the mark was cleared
by hand before global route (the committed ``scan.tcl`` neither sets it nor keeps it).

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-08 (committed flow)
     - with the mouth blockage
   * - placed setup WNS (flow estimate, SS)
     - -12.56 ps
     - -3.35 ps
   * - cell density, x 20 to 30, y 70 to 80 um (placed)
     - 98%
     - 35%
   * - congestion records' overflow after 5 / 10 / 20 extra iterations
     - 1,883 / 1,417 / 1,320
     - 1,860 / 1,112 / 952
   * - final overflow (M2 / M3 / M4 / M5)
     - 1,449 (575 / 250 / 472 / 152)
     - 1,223 (537 / 158 / 454 / 74)
   * - wire
     - 491,010 um
     - 472,952 um
   * - setup / hold at global-route parasitics, before any repair
     - -507.2 / -104.0 ps
     - -562.0 / -85.8 ps

The clock tree balanced to 295.5 ps at SS (289 ps in part-grt-08) and took 2,586 hold buffers.

What is left
------------

After 20 iterations 444 of the 748 congestion records lie on edges without capacity, and nearly all the overflow lies
in one strip: over and beside the tag-layer column west of the tag writer (x 40 to 50 um, y 30 to 70 um: 490 of
952), and at the depth channel's mouth (x 0 to 40, y 60 to 80 um). The nets there (from the stage's report and the
clock-tree database) run east and west between the depth channel and the queue channel or the tag writer:
``crossing_*_trunk`` nets from ``u_feedback/head_entry`` registers that placement put at the depth channel's mouth
(x 30 to 37 um) to their crossing buffers at x 93 to 116 um, the depth test's outputs to crossing drops at x 99 to
110 um, ``write_depths`` and ``write_tags`` between the depth test and the tag writer. The register-file columns block
M1 to M4, so every one of these must pass through the band above y 68.3 um, and the band's horizontal layers (M2
and M4) cannot take them all over the tag-layer pair. The blockage thins the cells at the mouth but does not add
horizontal tracks, so it leaves most of the overflow, and the timing at global route stays dominated by the
detours.

The repair that the stage now runs after a route without overflow was started here with the overflow left; its
slew repair took several minutes and the run was stopped before the incremental route, which had not ended in 45
minutes in part-grt-08. The stage now skips the repair while overflow is left.

Outcome
-------

The blockage lowered the overflow by 16% and the placed slack, but not the cause. Two floorplan trials follow from
this reading (part-grt-10 and part-grt-11): a deeper band, and the depth pair between the tag and queue pairs, so
that the depth test's traffic to the tag writer and to the queue leaves on two sides.
