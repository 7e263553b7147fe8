part-grt-04: global route of the balanced tree
==============================================

The clock tree of part-cts-05 was routed globally without the flow's repair that follows
(``make -C flow BLOCK=hsr_part WORK=build/part3_c/work NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=1 grt``, 16.5 minutes),
so that setup and hold could be read at global-route parasitics as the tree left them.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              291071        119928           41.20%             0 /  0 /  0
   M3              409478        245516           59.96%             0 /  0 /  0
   M4              316295        124786           39.45%             0 /  0 /  0
   M5              302825        114391           37.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 424025 um

The route has no overflow, like part-grt-03, with 2% more wire for the 459 added clock buffers and gates.

Estimates against global route
------------------------------

The stored guides were read back in a session of their own at SS (``read_guides``, ``estimate_parasitics
-global_routing``), and the 400 worst setup endpoints were timed again with placement estimates.

.. list-table::
   :header-rows: 1

   * - figure (SS, flow mode)
     - placement estimate
     - global route
   * - worst setup slack
     - +0.3 ps (``clock_gate_clone_6/ENA``)
     - +46.4 ps (same endpoint)
   * - worst hold slack
     - +10.1 ps
     - -28.4 ps
   * - mean flop clock arrival, nominal, with the port driver
     - 263.9 ps
     - 196.0 ps
   * - load of ``clkbuf_2_0_0_clk_regs``
     - 71.6 fF
     - 47.6 fF

On 240 endpoints within 300 ps of failing in both, global route reads 61 ps better in the median (36 to 130 ps
from p10 to p90). Most of it is the clock, and that part is an artefact. ``report_net`` shows no wire capacitance
on each sampled clock net that carries the tree builder's non-default rule (its upper nets, such as
``clknet_2_0_0_clk_regs`` with 267 um of route), while most leaf nets without the rule have theirs. The global-route
estimate thus drops most of the upper tree, which makes the clock 68 ps shorter and turns hold negative. On data
nets the loads read 10 to 20% lower than the placement estimate. With signal wires estimated at 0.14 fF/um in place
of 0.173 the three paths compared came within 20 ps of global route.

The tree is therefore built without non-default rules from now on (``-apply_ndr none`` in ``CTS_ARGS``), so that
the repair at global route sees the whole clock.

What was not done
-----------------

* ``flow/hsr_part/parasitics.tcl`` is unchanged. The comparison reads guides back in a separate session rather than
  the router's own result, and a signal-wire value should be fitted against extracted parasitics of a routed
  partition, not against this estimate.
* No repair, hold fixing or detailed routing was run on this database. Detailed-routing settings were not tested.
