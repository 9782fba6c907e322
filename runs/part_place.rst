Partition placement
===================

Run ``base`` of ``corr_part`` at commit 3698bc1, on 8 threads, took the partition from synthesis through placement with timing repair at both corners.

Floorplan
---------

The floorplan hook sized a square core for 50% utilization after the scan swap and the well taps.

.. code-block:: text

   Floorplan: cells 437696 um2, scan growth 53633 um2, utilization 0.50
   Floorplan: die 0 0 1019.360 1020.000, core 5.520 5.440 1013.840 1014.560
   Pins: 145 feedthrough pairs on met3, lowest at 804.10 um
   Pins: 189 on the south edge on met2, every 8 tracks

The partition is 1,019 um by 1,020 um, against about 650 um in the first plan, because it holds 2.6 times the estimated cells (see the record of the partition synthesis).
The top's die therefore grows to about 4.2 mm by 1.7 mm.

First attempt
-------------

Detailed placement stopped on its own check:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (15).
   [ERROR DPL-0033] detailed placement checks failed.

The region that holds the feedthrough stage at the middle of the band had its east edge at 549.68 um, between two placement sites, so 15 flops in the last column straddled it.
The region hook now aligns the region to whole rows and sites, and the second attempt placed every feedthrough flop inside it.

Result
------

Slow-corner timing with ideal clocks and placement parasitics, from ``make part-timing`` (the repository's functional SDC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS (ss)
     - +1.00 ns, 0 ns
   * - Worst path
     - ``tick_a`` to the carry of the code NCO of channel 1 (10.58 ns of 11.58 ns)
   * - Cell area, utilization
     - 532,049 um2, 52%
   * - Scan chains
     - 2,143, 2,143, 2,143 and 2,140 flops, none on a synchronizer
   * - Floorplan and scan rules (``make check-floorplan``)
     - 16 passed, 0 failed
   * - ``signoff run --early`` on ``3_place.odb``
     - lock, placement, exceptions, constrained and sdc pass

The first early run failed its sdc group: the scan ports had no budget in the sign-off configuration, the shift mode had no port budgets at all, and the clock port had no driving cell.
The sign-off configuration now gives both modes their port budgets, and the SDC gives the clock port a driving cell except while the abstract is written.

The placed picture is ``corr_part_placed.png`` in this folder: the feedthrough stage is the column at the top middle, the four channel clock gates are marked red.
