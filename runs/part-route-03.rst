part-route-03: the partition's first routed layout and GDS
==========================================================

The global route of part-grt-08 (overflow 1,449 left) went on to detailed routing, fill and the final stage in
``build/hsr_part``: ``make -C flow BLOCK=hsr_part NUM_CORES=9 detail-route`` with the router bounded at four passes
(``DETAILED_ROUTE_END_ITERATION = 3``, which ends after pass 3), then ``make -C flow BLOCK=hsr_part NUM_CORES=8 final``. This is the first
GDS of the partition. It is not clean.

Detailed route
--------------

.. code-block:: text

   pass         0        1        2        3
   violations   35,771   20,006   20,272   16,282
   minutes      11.6     12.0     11.6     22.8   (58 minutes with pin access, 9 threads, 10.4 GB peak)

Of the 16,282 violations left (``5_route_drc.rpt``), by kind: 7,174 end-of-line keep-out, 4,294 shorts, 1,583
end-of-line spacing, 1,537 metal spacing, 1,348 cut spacing, 292 cut shorts. By layer: M4 5,361, M3 4,611,
M2 3,375, M5 1,293, vias 1,640. By place, 95% lie in the band's lowest 40 um over the west third (x 0 to 60 um,
y 60 to 100 um), and 54% in the 20 um square at x 20 to 40, y 60 to 80 um, over the depth channel's mouth. The nets
named most are the input stage's own (``u_input/_*_`` 11,296 times, ``u_input/net*`` 3,612), crossing trunks
(3,139), repair nets (2,572), ``write_depths`` (1,393) and ``select_depths`` (935). This is where the placement put
the band at 87 to 98% cell density (part-grt-08's density table, x 20 to 40 um just above the band edge), while the
band's west end over the first depth column (x 0 to 10 um) stayed 4 to 15% full.

The picture (``doc/images/hsr_part_routed.png``, from the final report, ``make -C flow BLOCK=hsr_part
routed-image``) shows the markers as white crosses.

Final stage
-----------

``6_final.odb``, ``6_final.gds`` (with the register files' empty views allowed by ``GDS_ALLOW_EMPTY``), ``6_final.v``
and ``6_final.spef`` were written (final 5 minutes). 73,901 instances with 37,605 fill cells; 7,086 registers,
381 clock gates, 2,089 clock buffers and 434 clock inverters, 4,728 repair buffers (the flow's own classes).

Timing read from the final database with OpenSTA, the flow SDC, the propagated clock and the flow's one extraction
(``6_final.spef``) loaded for both corners (not sign-off's extraction):

.. code-block:: text

   setup, SS:  worst -510.24 ps   total -305,958.59 ps
               u_input/issue_depths[147]/D  -510.2 ps;  u_feedback/gen_slot[15].u_block_gate/u_icg/ENA  -434.4 ps
   hold, FF:   worst -113.57 ps   u_depth2/macro/wdata_in[34]
   ring_clk:   setup met (6,615 ps); hold met (+14.0 ps)

Against the tree stage (+1.0 ps setup, hold met by 10 ps) this is the detour of part-grt-08 carried into the
routed wire: nets and clock nets that pass the crowded band edge over the depth channel take long ways round. The
flow's own IR report gives 7.6 mV worst on VDD and 6.0 mV on VSS at SS (1.2% and 0.9% of 0.63 V), with the grid fed
over all its top straps.

What follows
------------

The cause is the density of the band's west part over the depth channel, not the band as a whole. The next
placement should spread the input stage and the crossing buffers over the band's empty west end and cap the cell
density over the depth channel's mouth, and then repair at global-route parasitics before detailed routing. The
timing repair of the ECO stage was not run: with 16,282 routing violations left, a repair on this wire would not
stand.
