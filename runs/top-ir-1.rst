top-ir-1: the top's static IR drop with each partition's current spread over its supply pins
=============================================================================================

top-signoff-2 put the top's static drop at 8.87% on VDD (62.1 mV) and 8.22% on VSS, worst at the partitions. Its
files were read to find where the drop comes from, and an own solution was run on the same database.

Reading of top-signoff-2's files
--------------------------------

``ir/VDD.current.csv`` holds each segment's current. Summed by the y of the M6-to-M7 vias over partition 0 (x 10 to
135 um), 62.0 mA enters at y = 73.17 um, 59.8 mA at 67.77 um and 18.5 mA at 62.37 um, and none of the other 19 of
the 22 M6 straps across the partition takes more than 4.8 mA. Along the strap at 73.17 um the current enters at x =
12.10, 17.50, 22.90 um and on at 5.4 um steps: at each of the partition's M5 supply pins, and only at the height of
the pin's middle (the pins run 1.07 to 119.35 um of the partition's height). The solver thus ties each instance's
current to the grid node nearest the middle of each of its pin shapes. For a standard cell that is where its current
flows; for the partition, whose own M5 straps and rails spread its current over all 22 M6 crossings of each pin, it
puts 140 of the partition's 150 mA into three straps. The largest segment currents of the run (9.4 to 9.5 mA on M7
at y 233.8 to 235.2 um) are at the same height in the upper row.

The partition's power is 104.79 mW in the solution (its own sign-off run's figure, which the command adds to each
instance of a hardened block); the power table lists the partitions at 0 W.

Own solution
------------

``scripts/top_ir.tcl`` (``make check-ir-top``) reads the same database, the power table of the top's sign-off run
(``power/instances.tsv``), the partition's power figure and the feed points of ``signoff/hsr_top.toml``, takes the
layer resistances from the kit's ``setRC.tcl`` (per um at minimum width; M8 and M9 take M7's, as the command
does), and cuts each supply pin shape of the partition's master into 5.4 um pieces, so that each M6 crossing takes
a share. A master's box cannot be removed in the database, and swapping the partitions to a copy of the master
stops the timer (signal 11 in ``inDbInstSwapMasterBefore``), so the whole shapes stay beside the pieces and take
1 of 23 shares at the middle.

Run on top-signoff-2's ``layout/final.odb`` and ``power/instances.tsv``, with the feed points of the top of that
run (the [power] table of commit b1061ea: 210 on VDD and 156 on VSS):

.. code-block:: text

   net   worst drop   share     average drop   largest segment current
   VDD    8.78 mV     1.25 %    4.05 mV        5.85 mA
   VSS   15.6 mV      2.23 %    7.00 mV       13.9 mA

   sign-off's solution of the same files: VDD 62.1 mV 8.87 %, VSS 8.22 %

The worst VSS node is no longer at a partition but at the west end of the spine (``u_dist/_6021_``, x 8.26,
y 125.82 um), beside the die's edge, where the VSS bumps, which stand at the centres of the VDD bumps' squares, do
not reach; the partitions' own pins read 9.9 to 13.0 mV. The worst VDD node is also at the west edge (x 1.24,
y 150.39 um).

With the partition's own drop (part-signoff-2: 1.06% VDD, 0.91% VSS), ``targets.py --only ir`` gives 2.31% on VDD
(pass) and 3.14% on VSS (fail) against 3%.

Reading
-------

Sign-off's ir figure for the top is set by how the command loads a hardened block, not by the top's grid, so the
top's ir row is held as a 'tool:' row, and ``check-ir-top`` stands in for it: the top's drop within its 2.5% share
and the sum of both levels within 3%. The figures above are from the 50 um-band layouts; the committed floorplan's
come from its own sign-off run.
