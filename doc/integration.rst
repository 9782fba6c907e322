Perlis-CORR integration notes
=============================

Perlis-CORR is delivered as the partition ``corr_part``, hardened once, and the top ``corr_top``, which places it four times.
For each level ``make handoff`` writes GDS, LEF, a Liberty view for each corner (ss, tt and ff, each written in a session of its own), the netlist, SPEF for each corner and SDC into build/handoff.
Sizes and pin positions come from the views and the scripts that produce them, and the figures below are the planned ones.

Placing the partition
---------------------

Place the partition four times in one row along the north edge of the top, as ``u_part0`` to ``u_part3`` from west to east.
Every instance has the same orientation (R0), and neighbours stand 25 um apart.
Do not mirror or rotate an instance, because the feedthrough pins of neighbours must face each other at the same heights.

Connect each neighbour's ``snap_out_*`` pins to the next instance's ``snap_in_*`` pins straight across the 25 um channel.
``u_part0`` takes ``snap_in_*`` from the top's west ports and ``u_part3`` drives the top's east ports, with no register in the top.
All other partition pins are on the south edge and connect to the top's registers in the channel below each partition.

Each partition takes its four scan chains from the top's scan ports as Perlis-CORR interface, Top ports, assigns them, and its ``rst_n`` from its own distribution register in the top.

Feedthrough pin order
---------------------

The feedthrough pins are on met3, in a band along the north part of the west and east edges.
``snap_in_*`` on the west edge and ``snap_out_*`` on the east edge use the same heights, bit for bit.

.. list-table:: Pin heights above the partition's south edge
   :header-rows: 1

   * - West edge
     - East edge
     - Height of the pin centre (um)
   * - ``snap_in_valid``
     - ``snap_out_valid``
     - 999.94
   * - ``snap_in_addr[i]``, i = 0 to 15
     - ``snap_out_addr[i]``
     - 998.58 - 1.36 i
   * - ``snap_in_data[i]``, i = 0 to 127
     - ``snap_out_data[i]``
     - 976.82 - 1.36 i (804.10 for bit 127)

The pins are 1.36 um apart (two met3 tracks), in a partition 1,020 um tall, and these heights are read from the LEF of run ``base`` at commit 7b90902.
The pin placement script sets them, so a new partition outline moves them, and the LEF in the hand-off views is the reference.

Power
-----

The partition's power pins are its met4 straps.
Join them from the top's met5 straps, which cross the whole die and are fed at both ends.
The partition is allowed 1.0% static IR drop and the top 2.0%, so the drop at any partition cell stays within 3% of the supply.

Clock
-----

Feed each partition's ``clk`` pin early by that partition's insertion delay, taken from its Liberty view at each corner.
The partition registers must then lie within 0.15 ns of the mean clock arrival at the top's registers, at ss and at ff.
Every partition port budget counts from that mean.

The Liberty view gives the insertion delay as the clock tree paths of the ``clk`` pin (2.03 to 2.72 ns at ss, 0.81 to 1.07 ns at ff), for a sharp edge at the pin.
The pin's capacitance is 0.169 pF, and the delay inside grows with a slower edge, so check the arrival at the partition registers in flat timing (``make flat-timing``) and not only against the view.
The top's tree builder balances the partitions by these paths. The flat timing of the first routed tops then found the partition registers 0.16 ns early at ff in one run and 0.31 ns late at ss in the next, and that of the clean-checkout build 0.13 to 0.21 ns late at ss, so the top's ECO stage trims the tree with a buffer ahead of its register trees.

The top's ``clk`` pin stands under the gap between ``u_sec`` and ``u_gps_b``, on met2 at the south edge.
The clock is split at the pin into a net for the registers south of the SRAM row and a net that runs up the gap to the north channel, so no clock wire has to cross an SRAM.
Each partition ``clk`` pin has a ``clkbuf_16`` beside it.
Tree nets are routed on met3 to met5, and leaf nets on the signal layers.

Constraints and rebudget
------------------------

All four instances use the partition's single constraint set, and no instance gets constraints of its own.
The project's SDC measures the budgets from the mean clock arrival at the partition registers through a procedure of the sign-off tool.
For your own timing use the hand-off SDC (``make handoff-sdc``), ``corr_part_func_<corner>.sdc`` and ``corr_part_shift_<corner>.sdc``, which give that reference as a number for each corner from the final database and its SPEF, and need no other file.
``make handoff-sdc-check`` times the partition with both sets and compares every port's setup and hold slack within 1 ps.
The budgets are given in Perlis-CORR specification, Budgets.

After the first flat timing of the four instances in the top, the partition budgets were changed once, and the rebudget record (runs/rebudget.rst) gives the budgets and the flat slack of all four instances before and after the change.
The scan ports now take 20.0 ns in the shift mode, because the top's scan pins are not registered and up to 3 ns of wire lies between them and the partition pins.
The measurement and table request outputs hold for 0.3 ns (a minimum output delay of -0.3 ns), because the top's capture registers of these ports were clocked up to 0.25 ns after the partition's mean at ff.
In the functional mode, where the scan pins carry no data, the top takes 4.0 ns at its scan pins so that every partition pin stays inside the partition's 7.0 ns.

Budget sheet
------------

Every budget counts from the mean clock arrival at the registers of its own level, in both modes and at every corner.
The margins are the smallest of the four instances over both modes at ss and ff, from flat timing of the clean-checkout build (commit 2d35e2a, runs/rebudget.rst).
A setup margin is the budget less the delay outside the partition, and a hold margin is that delay less the minimum.

.. list-table::
   :header-rows: 1

   * - Port group
     - func min / max (ns)
     - shift min / max (ns)
     - Smallest setup margin (ns), instance
     - Smallest hold margin (ns), instance
   * - feedthrough in
     - -0.2 / 6.2
     - -0.2 / 6.2
     - +0.470, ``u_part0``
     - +0.211, ``u_part0``
   * - feedthrough out
     - -0.2 / 6.2
     - -0.2 / 6.2
     - +0.915, ``u_part3``
     - +0.424, ``u_part3``
   * - samples
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.536, ``u_part0``
     - +0.215, ``u_part2``
   * - configuration
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +4.560, ``u_part0``
     - +0.226, ``u_part2``
   * - measurements
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +3.781, ``u_part3``
     - +0.278, ``u_part3``
   * - measurement credit
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.703, ``u_part0``
     - +0.240, ``u_part2``
   * - gps request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.944, ``u_part0``
     - +0.326, ``u_part3``
   * - gps read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.847, ``u_part3``
     - +0.253, ``u_part1``
   * - bds request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.968, ``u_part1``
     - +0.285, ``u_part3``
   * - bds read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +4.565, ``u_part0``
     - +0.319, ``u_part0``
   * - sec request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.184, ``u_part3``
     - +0.332, ``u_part2``
   * - sec read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.821, ``u_part0``
     - +0.292, ``u_part1``
   * - reset
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.661, ``u_part0``
     - +0.272, ``u_part1``
   * - scan in
     - -0.2 / 7.0
     - -0.2 / 20.0
     - +0.761, ``u_part0``
     - +0.335, ``u_part1``
   * - scan out
     - -0.2 / 7.0
     - -0.2 / 20.0
     - +0.667, ``u_part0``
     - +0.390, ``u_part0``

Instance contexts
-----------------

The four instances differ in what drives their feedthrough and in how far they stand from the SRAM ports that serve them.
The distance is the Manhattan distance from bit 0 of the SRAM's read data port to bit 0 of the partition's read data pin, on the top's final database of the same build.
The margins are setup / hold, as in the budget sheet.

.. list-table::
   :header-rows: 1

   * - Instance
     - Feedthrough driven by
     - Feedthrough in, setup / hold margin (ns)
     - GPS table: SRAM port, distance (um), margin (ns)
     - BeiDou table: SRAM port, distance (um), margin (ns)
     - Secondary table: SRAM port, distance (um), margin (ns)
   * - ``u_part0``
     - top port ``snap_in_*`` (west edge)
     - +0.470 / +0.211
     - ``u_gps_a`` port 0, 1335, +4.573 / +0.311
     - ``u_bds_a`` port 0, 675, +4.565 / +0.319
     - ``u_sec`` port 0, 1701, +3.821 / +0.342
   * - ``u_part1``
     - ``u_part0`` across the channel
     - +2.567 / +0.578
     - ``u_gps_a`` port 1, 378, +5.059 / +0.253
     - ``u_bds_a`` port 1, 1302, +4.583 / +0.333
     - ``u_sec`` port 0, 657, +4.302 / +0.292
   * - ``u_part2``
     - ``u_part1`` across the channel
     - +2.658 / +0.535
     - ``u_gps_b`` port 1, 488, +4.910 / +0.321
     - ``u_bds_b`` port 1, 1051, +4.834 / +0.351
     - ``u_sec`` port 1, 1031, +4.506 / +0.343
   * - ``u_part3``
     - ``u_part2`` across the channel
     - +2.612 / +0.553
     - ``u_gps_b`` port 0, 1226, +3.847 / +0.384
     - ``u_bds_b`` port 0, 662, +4.826 / +0.328
     - ``u_sec`` port 1, 2076, +3.961 / +0.383

The feedthrough inputs of ``u_part0``, driven from the top's west port, bind the feedthrough budget (+0.470 ns setup, +0.211 ns hold), while the instances driven by a neighbour keep more than 2.5 ns.
The smallest table read setup margins are the secondary read of ``u_part0`` (+3.821 ns, 1,701 um from ``u_sec``) and the GPS read of ``u_part3`` (+3.847 ns), so the 7.0 ns budget of the south ports fits all four table contexts, and the hold margins of every table read lie between +0.25 and +0.39 ns.

The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of transition.
The top's flow and its sign-off read the PDK's own SRAM views unchanged.
Each of these pins is driven by a ``clkinv_16`` that stands beside it, fed by a second ``clkinv_16`` and a ``buf_8`` beside that, so the chain keeps the polarity and gives the pin a sharp edge whatever edge arrives at the ``buf_8``.
The three cells are placed at the floorplan and fixed, and the two ``clkinv_16`` cells and the three short nets are marked dont_touch, so no later repair changes them.
The PDK LEF gives the SRAM inputs no antenna gate area, so the antenna checks do not see these pins as gates, and the nets to them are a few microns long.
