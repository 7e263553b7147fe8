part-route-01: detailed routing stops at the depth register files' pins
========================================================================

With the registered RTL not globally routable yet (part-grt-05), detailed routing was tried on the one database
that has a clean global route, part-grt-04 of the previous RTL
(``make -C flow BLOCK=hsr_part WORK=build/part3_c/work NUM_CORES=8 detail-route``). Pin access took 5 minutes, and
the first optimization pass stopped at 20% after 10.6 minutes in all, with a peak of 12.8 GB:

.. code-block:: text

   Failed to find a path between pin u_depth2/macro/wdata_in[46] and source aps:
   ( 307 498 1 ) (Idx) / ( 31920 17325 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_depth2/net5501 in worker of routeBox ( 31920 15960 ) ( 35910 19950 ).
   Failed to find a path between pin u_depth2/macro/wclk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_depth2/clock_delay_net_7595326 in worker of routeBox ( 31920 31920 ) ( 35910 35910 ).
   Error: detail_route.tcl, 54 DRT-0255

The 14 failing workers all lie on the two pin edges of the depth pair, and the pins named are those of the three
depth register files (``u_depth0`` 5, ``u_depth1`` 4, ``u_depth2`` 4): read data, write data, write masks and both
clocks. Pin access had warned about every register file before:

.. code-block:: text

   [WARNING DRT-0418] Term u_committed0/macro/rdata_out[0] has no pins on routing grid

The register files' pins are 24 x 24 nm squares on M4 at a pitch of 48 nm. M4 tracks lie at 0.012 um plus
multiples of 0.048 um, and a macro standing on the core edge (y = 1.08 um) puts every pin centre half a pitch off
them (``wdata_in[46]`` of ``u_depth2`` spans 17.304 to 17.328 um, between the tracks at 17.292 and 17.340 um), so
no track crosses any pin. The macro placement sets the places in the database, because ``place_macro`` refuses
abutting macros, and so it never snapped them to the tracks. The failures show first where the pins are densest
and the depth test fills the channel up to the 1.08 um keep-out.

``macro_place.tcl`` now raises each macro to the next place where its pins lie on M4 tracks, by less than one
pitch (24 nm for the 128x64 files, up to 56 nm for the upper 64x64 ones), and ``check_floorplan.py`` accepts a
column that far above the core edge. On the floorplan of the registered RTL (``build/part3_d``) all pins of all 11
macros lie on tracks, and the floorplan check's macro, column and band items pass.

What was not done
-----------------

* The fix has not been through routing yet. A detailed route of the same database with the macros moved onto the
  tracks (``build/part3_e``, the power grid's macro vias left where they were) was started at the end.
* Nothing was routed, so there is no final database, GDS, SPEF or hand-off view of the partition, and neither
  ``make views``, the ECO stage, ``signoff run`` nor the routed image was run.
