part-cts-08: channel entries on a buffer of their own at the port (not adopted)
===============================================================================

In part-cts-07 the tree builder took each channel's entry buffer for a sink of the root tree and put three of its
levels ahead of it. This trial moved the three entries after the tree onto one BUFx16f of their own on the port's
net, placed at the middle of the band's south edge, so that the channel paths would lose those levels.

Run
---

From part-route-04's ``3_place.odb`` with a trial ``post_cts.tcl``: ``make -C flow BLOCK=hsr_part
WORK=build/exp_cts_c NUM_CORES=4 cts``, stopped after the tree stage, then ``HSR_CLOCK_REPORT_STAGE=4_cts make -C
flow ... grt-clock`` on both tree databases (placement parasitics, as the balance sees them).

.. code-block:: text

   figure (SS, placement parasitics, after the balance)   part-cts-07              part-cts-08
   clock port's own stage (load, slew, delay)             12.0 fF, 56.1, 27.5 ps   18.6 fF, 83.4, 41.2 ps
   balance target (latest flop before the balance)        386.3 ps                 402.4 ps
   clk sinks min / mean / max                             354.5 / 379.0 / 396.4    370.2 / 395.1 / 409.9 ps

Outcome
-------

Not adopted. The latest sinks of both trees are the band's gated flops, behind the root tree's three levels, a
clock gate and the gate's own tree (``u_scoreboard/gen_block[28]`` in part-cts-08), not the channels' flops, so
taking levels out of the channel paths cannot lower the target; the 62 um of wire to the new buffer loaded the port
instead and made every sink 14 ps later. The ungated band registers are the ones delayed to the target, through a
chain of eight buffers ahead of their tree's root in part-cts-07. A lower latency needs a shallower gated path.
