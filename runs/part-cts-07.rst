part-cts-07: channel clock entries
==================================

part-route-04's sinks spread over 173 ps at SS after routing (55 ps on the tree builder's estimate), because the
upper nets of its tree joined the three channels to each other across the register-file columns, where M1 to M4 are
blocked and the partition may not use M6, so the router took them up through the band and back. This run gives each
channel one entry buffer at its mouth (``pre_cts.tcl``, ``HSR_CLOCK_ENTRY_CELL``): the channel's flops and clock
gates leave the root net for that buffer's net, the tree builder builds a tree for it inside the channel, and the
root tree joins only the band's sinks and the three entries. Clock gates are cloned by region first (a channel or
the band), then halved by fan-out as before.

Run
---

From part-route-04's ``3_place.odb``: ``make -C flow BLOCK=hsr_part WORK=build/exp_cts_a NUM_CORES=4 cts grt``,
then ``make -C flow ... grt-clock`` (``flow/common/report_grt_clock.tcl``: the register clock pins' arrival at SS
on global-route parasitics, and the clock nets' guide length). The same report on part-route-04's own
``5_1_grt.odb`` is the reference; its spread there, 174.9 ps, matches the 173.1 ps measured after routing, where
the placement estimate had given 51 ps.

.. code-block:: text

   figure (SS, global-route parasitics)        part-route-04            part-cts-07
   channel sinks (clk)                          -                        133 / 82 / 96 (depth, tag, queue)
   clk sinks min / mean / max                   305.9 / 367.4 / 480.8    370.3 / 399.6 / 434.4 ps
   clk spread (p1 to p99)                       174.9 (164.8) ps         64.1 (35.1) ps
   clock nets' guide / half-perimeter           50,094 / 15,719 um       49,199 / 16,313 um
   longest excess                               clock_delay_net_314215   clknet_2_2_0_clk_regs
                                                424 / 139 um             237 / 80 um
   hold buffers at the tree stage               1,360                    21
   setup / hold after the stage's repair        -52.0 / -92.0 ps         -42.3 / -10.7 ps
   global-route overflow                        1 (repaired)             0

The spread falls to a third, and the worst hold to an eighth, with 1,339 fewer hold buffers. The cost is latency,
32 ps on the mean: the balance delays the band's ungated register tree through a chain of eight buffers ahead of
its root to meet the gated and channel paths (latest flop 434.4 ps, a band flop, ``u_feedback/allocated[44]``).

Outcome
-------

Adopted for the partition's detailed route (part-route-05). Moving the entries up to a buffer of their own on the
port's net did not lower the latency (part-cts-08): the latest sinks are the band's gated flops.
