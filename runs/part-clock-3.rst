part-clock-3: what sets the spread of release-3's partition
===========================================================

Release 3's partition reads a sink spread of 37.4 ps at SS against the 35 ps budget (``check-clocks``). Every flop
and SRAM clock pin was listed with its leaf driver on the signed-off database and sign-off's SS extraction, in
OpenSTA in ``openroad`` (one thread), with the SDC's derates and the clock pin's arrival taken off, as the clock
report counts them. Figures below are late arrivals with the 5% derate, so the nominal spread is their range divided
by 1.05.

.. code-block:: text

   sinks                                        count   arrival (ps)
   SRAM clock pins                                 22   237.7 .. 248.3
   flops behind clock_gate_clone_20                28   267.1 .. 277.0   (u_feedback/head_entry, two leaves)
   every other flop                             6,985   250.4 .. 271.2

The early end is the register files, which the tree aims 20 ps ahead of the flops. The late end is one gated branch:
``clock_gate_clone_20`` (ICGx2) takes its clock from ``clkbuf_leaf_48_clk`` under ``clkbuf_2_0_0_clk``, which drives
15 loads and 65 fF, and its two buffers after the gate (BUFx6f, then BUFx12f to 13 and BUFx12 to 16 flops of
``u_feedback/head_entry``) put those flops 6 ps after the rest. Without that branch the spread would be 31.9 ps.

We tried two sizes in the same session, on the same extraction (no new placement, route or extraction):

.. code-block:: text

   change                                                  latest head_entry flop   spread, nominal
   none                                                    277.0 ps                 37.4 ps
   clock_gate_clone_20 ICGx2 -> ICGx3                      274.1 ps                 34.7 ps
   and clkbuf_0_clock_gate_clone_20_clk BUFx6f -> BUFx12f  272.8 ps                 33.4 ps

A larger leaf buffer after the gate (BUFx12f to BUFx16f) gained nothing more. The trial does not show the cells'
legal positions, the new wires or the hold that the flops of ``head_entry`` lose as launch points, so it only gives
the size of the change. The ECO's clock trim sizes the tree's buffers but never a clock gate, so the fix belongs in
the partition's ECO (its clock hook, ``HSR_ECO_CLOCK_TCL``): size up a gate and its first buffer where the gate's
sinks lie late. That changes the partition's flow, so it comes with the partition's next build, and release 4
keeps release 3's partition.
