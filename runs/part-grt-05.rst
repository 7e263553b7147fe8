part-grt-05: global route of the registered read ports fails
============================================================

Global route of part-cts-06 (``make -C flow BLOCK=hsr_part NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=1 grt``) did not
converge in 30 extra iterations and stopped after 35 minutes. Its database is
``build/hsr_part/results/asap7/hsr_part/base/5_1_grt-failed.odb``.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              285843        172001           60.17%             6 /  1 / 3008
   M3              409478        318312           77.74%             1 /  6 / 1539
   M4              316295        154319           48.79%             6 /  1 / 2123
   M5              302825        134694           44.48%             1 /  6 / 1003
   Total          1314441        779326           59.29%            14 / 14 / 7673
   [INFO GRT-0018] Total wirelength: 576714 um
   [ERROR GRT-0116] Global routing finished with congestion.

The same flow on the previous RTL routed with no overflow and 424,025 um of wire (part-grt-04). The new RTL needs
36% more wire. Of the overflow, 3,291 lies in gcells over the macros, which have no capacity on M2 to M4, and the
hottest 10 um squares lie at the lower edge of the band and just below it over the depth and tag columns (x 20 to
50 um, y 60 to 90 um). The nets there are the issue stage's depth and address buses (``issue_depths``,
``u_input/select_depths``) and the band buffers of channel crossings.

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-04 (previous RTL)
     - part-grt-05
   * - cells moved from a channel into the band
     - 1,218
     - 2,169
   * - cells above the macro tops, input stage / feedback / output stage
     - 6,345 / 1,963 / 2,378
     - 6,384 / 2,772 / 2,826
   * - input-stage cells left in the channels
     - 35
     - 534
   * - hold buffers
     - 5,704
     - 7,260
   * - total overflow, wirelength
     - 0, 424,025 um
     - 7,673, 576,714 um

The new issue register of the input stage (192 bits of depths with the read addresses and enables) belongs to a
unit that owns no channel, so it stays in the band, and twice as many cells were moved out of the channels into a
band that then spills into the channel tops in legalization. The issue buses run from the band down the channels to
the depth test and the macro pins, over the columns where M2 to M4 have no room.

What was not done
-----------------

* No fix was tried. The likely ones are to place the issue register's depth half with the depth test in its channel
  (``HSR_CHANNEL_OWNERS``), or to give the band more rows again, and to check the band fill before global routing.
* Detailed routing, the final stage, the views and sign-off of this RTL were not run.
