part-cts-05: clock gates cloned and the tree balanced from timed arrivals
=========================================================================

The stock tree of part-cts-04 (50 um band, placement of part-place-13) spread the partition's sinks over 144 ps at
SS. Its log and a dump of every sink's arrival and clock path show the cause:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 274 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 736 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 67.2 um.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 43 delay buffers

* The tree builder takes every ``ICGx1`` for a macro and builds a separate tree to the gates, with leaf buffers that
  serve gates up to 67 um apart. The gates' clock pins arrived between 167 and 274 ps (SS, clock pin arrival with
  the port driver).
* The latency balancer then sized 43 delay buffers from its own estimate of each gate's subtree. The free registers
  sat behind five of them at the root (ten stages in all), and the latest scoreboard flops behind four more in the
  gate tree, at 354 ps. The gates with 150 to 225 registers (input stage, depth test, output stage) put three to
  four stages below the gate, so they were clocked about 90 ps ahead of their registers.
* ``-balance_levels`` and ``-delay_buffer_derate 0`` changed nothing (43 delay buffers either way).

The fix is in ``pre_cts.tcl``, ``post_cts.tcl`` and the new ``clock_balance.tcl``:

* Every clock gate becomes ``ICGx2_ASAP7_75t_L`` (``HSR_CLOCK_GATE_CELL``). A gate with more than 48 registers
  (``HSR_CLOCK_GATE_FANOUT``) is cloned once for each part of its group, the registers being halved along the longer
  side, and each clone is placed at the middle of its part. The 16 large gates became 99 (83 clones).
* The tree is built with a BUFx16f root, BUFx8 to BUFx16f buffers and clock gates grouped by ten within 15 um.
* After the tree, its delay buffers are removed. Delay is then added from timed arrivals at SS: a buffer goes onto
  the highest net whose every sink is at least 28 ps ahead of the latest flop, a leaf net still 8 ps early gets one
  BUFx24, and each leaf driver is sized so that its sinks come nearest the flops' mean at both corners. SRAM clock
  pins aim 20 ps ahead (``HSR_SRAM_CLOCK_LEAD``).

.. code-block:: text

   [INFO FLW-0914] 83 clock gate clones placed
   [INFO FLW-0920] 9 delay buffers of the tree builder removed
   [INFO FLW-0921] balance pass 0: target 284.3 ps, latest flop 284.3 ps, 53 nets delayed
   [INFO FLW-0922] 376 clock delay buffers inserted, 254 of them on leaf nets
   [INFO FLW-0923] 821 leaf drivers resized
   final |  0 |   78 | 14 | 1 | 3 | +0.0% |  0.154 | 0.0 | 0.0 | 0 | clock_gate_clone_6/ENA  (setup)
   final |  0 | 5704 |  0 | +5.4% | 10.010 | 0.000 |  (hold)

Run with ``make -C flow BLOCK=hsr_part WORK=build/part3_c/work NUM_CORES=8 cts`` on copies of the part-place-13
databases (12 minutes). Before it, ten trial trees were built without timing repair on the same placement to choose
the tree settings. The gate group of 15 um took the latest flop from 372 to 355 ps, and the BUFx16f root and buffers
with LVT gates from 355 to 296 ps (nominal, with the port driver), before any balancing.

Results
-------

Figures from ``scripts/clock_report.tcl`` (placement parasitics, clock wires estimated on M5, latency from the clock
pin, one corner loaded at a time), hold-buffer share and SLVT from ``scripts/targets.py``. The report now takes the
level's own ``parasitics.tcl`` and the arrival at the clock pin off every sink. Both runs are measured the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - part-cts-04 SS
     - part-cts-05 SS
     - part-cts-04 FF
     - part-cts-05 FF
   * - flop latency min / mean / max
     - 266.7 / 298.7 / 331.8 ps
     - 197.6 / 229.4 / 245.1 ps
     - 151.8 / 171.2 / 190.2 ps
     - 122.6 / 141.9 / 161.6 ps
   * - SRAM pin latency mean
     - 281.7 ps
     - 215.3 ps
     - 166.5 ps
     - 142.8 ps
   * - SRAM offset
     - -17.0 ps
     - -14.1 ps
     - -4.7 ps
     - +0.8 ps
   * - sink spread
     - 144.4 ps
     - 55.9 ps
     - 80.5 ps
     - 41.3 ps
   * - derated late insertion
     - 348.4 ps
     - 257.4 ps
     - 211.4 ps
     - 169.7 ps
   * - hold buffers (area share)
     - 412.8 um2 (8.2%)
     - 415.8 um2 (8.0%)
     -
     -
   * - SLVT cells
     - 18.3%
     - 18.3%
     -
     -
   * - area with taps and macros, cells
     - 7,995 um2, 35,705
     - 8,151 um2, 37,785
     -
     -

At SS 99% of the flops lie within 23 ps. The spread of 56 ps comes from about 70 sinks on a few leaf nets that
legalization, timing repair and the sizing limits left 10 to 17 ps off the mean: leaves too large to be slowed by a
weaker driver within the 40 ps edge limit, and leaves whose one strong buffer still passed the target.

What was not done
-----------------

* The sink spread misses the 35 ps budget by about 21 ps at SS, and the SRAM pins lead the flops by 14 ps at SS and
  trail them by 1 ps at FF, against about 20 ps planned. The balance is not repeated after legalization and repair.
* Every figure rests on placement estimates. At global-route parasitics the same tree reads quite differently
  (part-grt-04), so the published latency waits for extracted parasitics.
* The clock gates are resized and cloned by the database script, so the netlist differs from the RTL's ``ICGx1``;
  sign-off's equivalence of the routed partition has not been run on it yet.
