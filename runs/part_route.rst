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

Detailed routing started with many violations, nearly all on met1, and took 13 iterations to clear them:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing         46      0      0      0      0      0
   Metal Spacing        0   5155      0    796    186      0
   Short                0  13710      7   1394     71     12

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 9
     - 11
     - 12
   * - Violations
     - 35,685
     - 21,379
     - 20,082
     - 3,559
     - 465
     - 229
     - 95
     - 22
     - 4
     - 0

Global routing had used 58% of met1 and 63% of met2 but only 42% of met3 and met4, so the 30% reserve on met1 left too little for the pin access that met1 also carries.
While iteration 2 was still at 20,082 violations, run ``v3`` was started from the floorplan of ``v2`` with a placement density of 0.55 instead of 0.60 and a reserve of 50% on met1, 35% on met2 and 10% on met3 and met4.
Its global route still had overflow after 14 extra iterations when ``v2`` reached zero violations, so ``v3`` was stopped and its settings were not kept.

Rebuild from a clean checkout
-----------------------------

``make signoff`` rebuilt the partition from synthesis in a clean clone (stages built at commit fc44780, whose partition sources equal those of every later commit), on 8 threads.
Synthesis gave the same 40,898 cells and 437,696 um2 as before.

Antennas are now repaired by layer jumpers after global routing (``flow/scripts/antenna_jumpers.tcl``), and by diodes only after detailed routing, so that the repair keeps each net's layers.
Of the 535 violations found at global routing, the jumpers (92 on 82 nets) left 479, and five diode rounds after detailed routing inserted 1,304, 203, 57, 21 and 9 diodes, 1,594 in all against 1,666 in run ``v2``.
The route stage took 1 h 37 min on 8 threads (detailed route 36 min, then the diode rounds, each with a detailed route), against 2 h 14 min on 6 threads before.
The flow's final report gave setup +0.42 ns at ss with 13 slew and 7 capacitance misses, which the ECO stage mends.

The ECO stage added a ``clkbuf_16`` for two registers on branch nets, repaired 90 slew and 11 capacitance misses (73 cells resized, 22 buffers), rerouted 316 nets with no violation and added 15 diodes.
