Partition routing
=================

The partition was taken from its clock tree to detailed routing in three runs.
Each judged its settings at global route and then on the first iterations of the detailed router.

Clock tree
----------

Run ``base`` (commit 3698bc1, 8 threads) built one tree from ``clk`` to the four channel clock gates and the 597 ungated registers, and one tree behind each gate (1,993 sinks each).
Every sink is two to four buffers from its root.
Setup and hold repair after the tree left no setup violation and a worst hold slack of +0.15 ns, the flow's hold margin, at either corner.

Global route, first attempt
---------------------------

The first global route reserved 60% of met1, 45% of met2, 20% of met3 and 15% of met4 and failed with overflow:

.. code-block:: text

   met1             87711         64224           73.22%             1 /  0 / 16
   met2            149290        113838           76.25%             1 /  1 / 28
   met3            160089         99399           62.09%             2 /  1 / 105
   met4            107018         58590           54.75%             1 /  2 / 48
   [ERROR GRT-0116] Global routing finished with congestion.

The 155 congested regions lay at the table ports on the south edge, at the west end of the feedthrough band and in the east half of the core, with two thirds of the capacity still free.
The second attempt reserved 30% of met1 and met2 and routed without overflow.
Its antenna repair then ran for over 40 minutes without finishing and was stopped.
Antennas are now repaired only after detailed routing (``SKIP_ANTENNA_REPAIR``), and a copy of the run without the repair reached the end of global routing in 8.5 minutes with setup WNS -0.13 ns and hold WNS +0.15 ns.

Run ``v2``
----------

Run ``v2`` (commit 7b90902, 6 threads) repeated the whole flow with ``scan_en`` left free in the flow's SDC, so that repair buffered the enable net (8,574 loads, unbuffered in ``base``) and repaired hold on the shift paths.
At global route it had no overflow, setup WNS +0.068 ns and hold WNS +0.151 ns.

Detailed routing did not converge in time.
After two iterations the router still saw 21,379 violations, nearly all on met1:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing         46      0      0      0      0      0
   Metal Spacing        0   5155      0    796    186      0
   Short                0  13710      7   1394     71     12

Global routing had used 58% of met1 and 63% of met2 but only 42% of met3 and met4.
The 30% reserve on met1 was too little for the pin access that met1 also carries, and global placement at a target density of 0.60 left dense clusters beside empty areas in a core at 52% utilization (see ``corr_part_placed.png``).

Run ``v3``
----------

Run ``v3`` (commit of this record) starts again from the floorplan of ``v2`` with two changes taken from these reports:

* Global placement targets a density of 0.55 instead of 0.60, closer to the core utilization, so the clusters spread.
* Global routing reserves 50% of met1, 35% of met2 and 10% of met3 and met4, so that long wires move up to the layers with free tracks.
