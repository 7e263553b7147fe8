flat-4: flat timing, the clock report, the top's IR and the targets on part-route-05 and top-route-7
===================================================================================================

The own scripts on the routed partition with channel clock entries (part-route-05, with part-signoff-5's netlist
and extraction) and the top built on it (top-route-7, with top-signoff-4's), as ``flow/checks.mk`` runs them with
``CHECK_OUT=build/checks8``: ``check-flat`` (each corner and mode on its own command line, four side by side),
``check-clocks-part``, ``check-clocks-top`` (slow, then fast), ``check-ir-top`` and ``check-targets``.

Flat timing
-----------

.. code-block:: text

   corner mode   setup WNS   setup TNS     hold WNS   hold TNS      flat-3 (setup / hold WNS)
   SS     func   -129.5      -75,025.1     +14.6      0             -99.0 / -40.3
   SS     shift  +694.8      0             +27.7      0             +695.2 / -40.3
   FF     func   +31.2       0             -20.6      -501.7        +89.3 / -81.3
   FF     shift  +837.8      0             -20.6      -205.0        +836.7 / -73.5

   boundary hold at FF, func (ps)   inputs          outputs         ring
   position 0 .. 5                  +23.8 .. +31.4  +29.3 .. +43.6  +24.9 .. +67.9
   boundary hold at FF, shift       +57.7 .. +71.7  +29.3 .. +66.5  +24.9 .. +67.9
   boundary hold at SS, func        +119.6 .. +126.8 +38.7 .. +65.7 +63.4 .. +152.6

Every boundary path meets hold and setup at every position, in both modes and at both corners. Hold inside the
partitions is -20.6 ps at FF (partition 5, ``u_feedback/allocated[2]`` to the scan input of ``allocated[4]``), as
at the partition's own sign-off (-19.9 ps); flat-3 had -81.3 ps. The worst setup at SS in func is not inside a
partition but on the ports ``scan_in[10]`` and ``scan_in[12]`` into the chain inputs of partitions 4 and 5 (-129.5
and -114.9 ps): the path runs from the top's input buffer ``input903`` (82.9 fF of wire) through the partition's
hold buffer ``hold6993`` (BUFx2, 476.6 ps, 172 ps of slew at 19.6 fF) to the scan input of
``u_depth_test/last_data[1]``. The top's sign-off run on the partition's views meets the same path by 3.3 ps
(top-signoff-4), so the view and the netlist disagree on it, as they did on ``scan_in[2]``'s hold at top-signoff-3.
Read on the partition alone (sign-off's SS database, extraction and SDC), the same path gives ``hold6993`` 107.3 ps
behind the port's BUFx4 driving cell and meets by 292.9 ps; the 476.6 ps of flat timing is the delay that the
stage's column takes in from the joined net, the top's 82.9 fF from ``input903`` to the pin and the partition's
wire to the buffer, so the difference lies in how the flat script joins the two levels' parasitics at that pin. It
has not been traced further, and the flat figure stands as measured. The worst path inside a partition is -113.9 ps, the partition's own (-115.8 ps).

Clock report
------------

.. code-block:: text

   corner  partition pins (late)  partition spread  top's own sinks          insertion (derated)  skew (derated)
   SS      203.6 to 215.6 ps      90.5 ps           499.4 to 560.4, 61.0 ps  625.0 ps (FAIL)      146.9 ps (FAIL)
   FF      129.3 to 141.7 ps      64.5 ps           300.0 to 339.3, 39.3 ps  406.7 ps             112.2 ps (FAIL)
   flat-3  208.6 to 249.6 ps      173.1 ps          61.3 ps                  678.9 ps             230.9 / 194.0 ps

   report's boundary hold at FF     top to partition +40.0 .. +45.8, partition to top +26.3 .. +41.0, ring +23.5 .. +65.5

Skew across the levels falls from 230.9 to 146.9 ps at SS, and insertion from 678.9 to 625.0 ps; both still miss.
The partition's sinks spread over 90.5 ps; the top balanced its own registers to the global-route view's latency
(345.0 ps), 40 ps under the final view's (384.5 ps).

Targets and IR
--------------

.. code-block:: text

   hold buffers       partition 3.71%, top 9.93% (504.5 um2), unit 4.54%: all under 10% (top 10.01% at flat-3)
   SLVT cells         partition 16.25%, top 0%, unit 13.97%
   channels           9.97 to 10.02 um
   top IR (own)       1.44% VDD, 2.30% VSS, worst VSS node at x 9.3, y 166.3 um (west end of the spine)
   IR sum             2.50% VDD (pass), 3.21% VSS (fail)

Scan flush
----------

``make -f flow/checks.mk check-scan-part CHECK_OUT=build/checks8`` on part-route-05: FLUSH PASS (chain 0, 7,011
flops on ``clk``; chain 1, 71 flops on ``ring_clk``), on the chains that the tree stage stitched again along the
new tree. The top's flush through the six partitions (``check-scan-top``) was started beside it and stopped after 53
minutes in simulation, without a result; it has not been run on top-route-7.
