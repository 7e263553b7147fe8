part-grt-07: the depth pocket fenced with the depth channel, and band buffers settled above their channel
========================================================================================================

Global route of part-grt-06 left 1,155 of its overflow in one strip over the depth and committed-tag columns
(x 40 to 50 um), where ``write_depths`` runs to band buffers that legalization had pushed 10 to 20 um east of the
depth channel. This trial tried two changes together:

* ``channels.tcl`` gave each fenced channel the rows above a shorter neighbouring column (for the depth channel,
  the pocket over the third depth register file, x 31.4 to 40.9 um from y 35.8 um up to the band), and
  ``pre_detail_place.tcl`` no longer blocked the pockets.
* ``crossings.tcl`` gained ``crossing_settle``, which puts every band and crossing buffer on a legal slot in the
  rows just above its own channel, in x order, and fixes it there.

It also set the global-route layer adjustments of M2 to M5 to 0.35, 0.20, 0.10 and 0.10 (``pre_global_route.tcl``)
and let global routing finish with congestion (``-allow_congestion``).

Run
---

``make -C flow BLOCK=hsr_part NUM_CORES=8 synth floorplan place cts`` then ``grt`` from a clean ``build/hsr_part``
(synthesis 3, floorplan and placement 8, clock tree 9 minutes; global-route pin access 7 minutes at 8 threads).
Global route was stopped after 15 of its 30 extra iterations, because the overflow did not fall.

.. code-block:: text

   [INFO FLW-0907] channel 0 takes the rows above its east column from 35.784 um
   [INFO FLW-0905] crossings: 2753 cells moved from a channel that their unit does not own into the band
   [INFO FLW-0908] channel 1: 320 band buffers settled in 7 rows above it
   wns max -132.79                       (placed, flow estimate at SS)
   [INFO FLW-0921] balance pass 4: target 289.0 ps, latest flop 289.0 ps, 0 nets delayed
   final |  0 |  160 |  4 | 1 | 16 | +0.0% |  0.072 | 0.0 | 0.0 | 0 |     (setup after the tree)
   [INFO RSZ-0032] Inserted 2099 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-06
     - part-grt-07
   * - cells moved from a channel into the band
     - 1,483
     - 2,753
   * - placed setup WNS / TNS (flow estimate, SS)
     - -12.6 / -46.6 ps
     - -132.8 / -1,163.2 ps
   * - setup WNS after the tree, hold buffers
     - +1.0 ps, 2,866
     - +0.1 ps, 2,099
   * - congestion records (summed overflow) after 5 / 10 / 15 extra iterations
     - 4,103 / 3,098 / 3,052 (as recorded there)
     - 10,865 (27,255) / 10,240 (24,849) / 10,959 (25,472)

Figures of part-grt-07 are read from ``congestion-5.rpt`` to ``congestion-15.rpt``, counting records and summing
their overflow, by 10 um square. Cell density per 10 um square (cell area over square area) on the placed database
shows the cause:

.. code-block:: text

   y\x    0  10  20  30  40  50  60  70  80  90 100 110 120      (part-grt-07, 3_place)
    70    0  59  73  65  61  77  70  65  79  96  96  84  10
    60    0   4  14  33   2  20  10   5  22  75  96  69  11
    20    0  13 105   0   0  21   8  12   0  23   8   4   0

   y\x    0  10  20  30  40  50  60  70  80  90 100 110 120      (committed flow on the same netlist, 3_place)
    70    6  68  87  98  77  40  61  61  72  79  67  69  11
    60    0   9  61  33   6   9   7   6  16  66  57  58  11
    20    0  45  54   4   0  19   9  11   0  10   2   2   0

With the pocket in the fence, the depth test crowded into the east half of its channel (105% in the squares at
x 20 to 30 um) and twice as many cells were moved into the band. The scoreboard and resolver, which the committed
flow leaves over the band's west half, settled at x 90 to 120 um on the band edge at 95 to 99%, and half of the
overflow lay there (x 90 to 120, y 50 to 80 um: ``u_scoreboard`` and ``u_resolver`` nets). The settled band
buffers stood one site apart, so each strip of five to seven rows above a channel was full.

Outcome
-------

Not adopted. The pocket fence was taken out again and the pockets stay blocked. Buffer settling, with the buffers
spread over twice as many rows, was then tried on the committed flow and gave no gain (part-grt-08).
