part-route-02: detailed routing with the register files on the M4 tracks
=========================================================================

The database of part-grt-04 (previous RTL, no global overflow) was routed again in detail after the macros had been
raised onto the M4 tracks (part-route-01), with the power grid's macro vias left where they were
(``make -C flow BLOCK=hsr_part WORK=build/part3_e/work NUM_CORES=8 detail-route``, then ``final``).

Pin access now finds every register-file pin. Part-route-01 warned 1,001 times that a term had no pins on the
routing grid (``DRT-0418``), and this run not once. Pin access took 6.1 minutes:

.. code-block:: text

   [INFO DRT-0078]   Complete 4764 pins.
   [INFO DRT-0084]   Complete 17043 groups.
   [INFO DRT-0166] Complete pin access.

The first pass ran through, where part-route-01 stopped at 20% with ``DRT-0255`` on the depth files' pins. It took
60 minutes at 8 threads with a peak of 14.4 GB and left 23,971 violations and 349,757 um of wire:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    516      0    355      0
   EOL                  0    948      0    561      0    317      0     36
   Metal Spacing       22    608      0   2329      0    733      0    173
   Recheck              7   2082      0   1655      0    581      0     86
   Short                0   2091    132   1152     31    800     35    147
   eolKeepOut           0   4911      0   1819      0   1654      0    189

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-01
     - part-route-02
   * - pin access warnings (``DRT-0418``)
     - 1,001
     - 0
   * - first pass
     - stopped at 20% (``DRT-0255``, 14 workers)
     - complete, 23,971 violations
   * - time, peak memory
     - 10.6 minutes, 12.8 GB
     - 66 minutes to the end of the first pass, 14.4 GB

Most violations lie on M2 and M3 (end-of-line keep-out, shorts and spacing), the layers that the channels and the
band fill most.

What was not done
-----------------

* The route was stopped early in its second pass (the first optimization iteration, 10% through with 23,971
  violations) after about 75 minutes, so that its eight cores could serve other runs. The final violation count, the
  routed database, its timing and the ``final`` stage are not known.
* The RTL routed here is the one before the registered read ports, so the result does not carry over to the
  current partition as it stands.
