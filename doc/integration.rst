Perlis-CORR integration notes
=============================

Perlis-CORR is delivered as the partition ``corr_part``, hardened once, and the top ``corr_top``, which places it four times.
You integrate ``corr_top`` into the chip as one block, and you need ``corr_part`` only to time or check the top flat.
The figures below come from the build named with each of them. Figures of run ``r12`` come from ``make signoff`` judged at commit 457d1ae (runs/top_route.rst), where both levels passed sign-off; a figure of the top that names no run comes from run ``r11`` (commit 4db3057), whose routed databases run ``r12`` rebuilt the same, before run ``r12``'s ECO stage.

Hand-off files
--------------

``make handoff`` writes the views of both levels into build/handoff from the final databases after the ECO stages.
The text views are committed under views/, and views/MANIFEST.rst lists the size and checksum of each large view with the commit that wrote it.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Committed
   * - Layout
     - ``LEVEL.gds``
     - no, listed in the manifest
   * - Abstract
     - ``LEVEL.lef``, with the antenna areas of every signal pin (Antenna areas below)
     - yes
   * - Timing model
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, each written in a session that loads one corner only, with ``scan_en`` free, so that each carries the setup and hold of ``scan_en`` to the scan flops and clock gates
     - yes
   * - Netlist
     - ``LEVEL.v``, without physical-only cells
     - no, listed in the manifest
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - no, listed in the manifest
   * - Constraints
     - ``LEVEL_func_CORNER.sdc`` and ``LEVEL_shift_CORNER.sdc`` for ss, tt and ff
     - yes

Each constraint file stands alone and needs no file of the sign-off tool.
The partition's files give the budget reference as a number for each corner, and the top's files give it as the clock pin of one top register (``-reference_pin``), the one that the sign-off procedure picked for the mean arrival.
The text views of both levels are committed from run ``r18``.
Each sign-off run compares the committed LEF, Liberty and SDC with the ones that ``make handoff`` has just written, and ``make handoff-readback`` reads every LEF and Liberty into a fresh OpenROAD session and times both levels on them. On the views of run ``r18`` it equals sign-off in both modes at ss and ff at both levels (difference at most 0.0001 ns; top func setup at ss +1.875 ns).

Antenna areas
-------------

Every signal pin of the partition but ``clk`` has a ``buf_6`` placed beside it by the partition's ECO stage, so the partition adds little metal to each of your nets. Where the south groups are crowded, legalization put some of these buffers up to 56 um from their pins.
The LEF of each level states, for every signal pin, the gate area of the cells on its net inside the block, and 0.06 um2 for an input with no gate behind it.
It states the diffusion area of the drivers and diodes on the net only where the net's wires inside the block stay on or below the pin's layer, because a diffusion protects your wires only from the metal that joins it.
Where a pin states no diffusion, your antenna repair must protect the wires to that pin by itself.
The metal inside the block is not stated, because OpenROAD's check_antennas does not read partial metal areas from a macro LEF.
That metal adds to your wires on the same net, so repair the nets into a block pin with margin and measure the merged GDS with ``make gds-antenna``, which counts the metal and gates inside every macro.
The top repairs its jumpers to 70% of each ratio, and its ECO stage puts a diode beside each partition pin whose net inside climbs above the pin's layer and beside each partition or SRAM input whose net stands above 70% of a ratio.
The top's flow and sign-off read copies of the PDK's SRAM LEFs in which every input has a gate area of 0.06 um2, which ``scripts/lef_gate_areas.tcl`` writes at run time, because the PDK's LEFs state no antenna areas.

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

The pins are 1.36 um apart (two met3 tracks), in a partition 1,019.36 um wide and 1,020.00 um tall, and these heights are read from the committed hand-off LEF of the partition.
The pin placement script sets them, so a new partition outline moves them, and the LEF in the hand-off views is the reference.
All other partition pins, 189 of them, are on met2 on the south edge, and the supply pins are the met4 straps.

Top pins
--------

The top is 4,232.92 um wide and 1,648.32 um tall.
Its pins lie on the die edges as below, read from its hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West
     - met3
     - ``snap_in_valid``, ``snap_in_addr[15:0]``, ``snap_in_data[127:0]``
     - y 1,421.5 to 1,617.4, the heights of the partition pins plus the top's core offset
   * - East
     - met3
     - ``snap_out_valid``, ``snap_out_addr[15:0]``, ``snap_out_data[127:0]``
     - the same heights as the west edge
   * - South
     - met2
     - ``cfg_valid``, ``cfg_first``, ``cfg_data[31:0]``, ``cfg_ready``, ``sample_i[1:0]``, ``sample_q[1:0]``, ``rst_n``, ``meas_valid``, ``meas_first``, ``meas_data[31:0]``, ``meas_ready``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - x 1,956.6 to 2,274.0, in that order from west to east
   * - South
     - met2
     - ``clk``
     - x 2,375.2, under the gap between ``u_sec`` and ``u_gps_b``
   * - West and east
     - met5
     - ``VDD``, ``VSS``
     - the last 1.6 um of every met5 strap at the die edge, both ends

Power
-----

The partition's power pins are its met4 straps.
The top joins them from its own met5 straps, which run east to west across the whole die, and the SRAMs from their met4 rings.
Feed the top at both ends of every met5 strap, from the chip's core ring at the west and east edges.

The 3% static IR drop limit is split into 1.0% inside a partition and 2.0% at the top, because the drops add.
Sign-off measured 0.0105% in the partition and 0.566% at the top with the straps fed at their two ends only (run ``r16``), with 5 mW for each SRAM.
The strap ends are the top's only supply pins, so a grid that feeds the straps anywhere else is not covered by that figure.

Clock
-----

The clock ``clk`` (clock ``core``, 12.218 ns) enters the top on met2 at the south edge, under the gap between ``u_sec`` and ``u_gps_b``.
At the pin it is split into a net for the registers south of the SRAM row and a net that runs up the gap to the north channel, so no clock wire crosses an SRAM.
Each partition ``clk`` pin has a ``clkbuf_16`` beside it, and the top's ECO stage may put a buffer ahead of each register tree of the top, as the next section describes.
Tree nets are routed on met3 to met5 and leaf nets on the signal layers.
Every clock buffer, partition ``clk`` pin and SRAM clock pin of the tree has an antenna diode beside it from the clock tree stage on, so no antenna round after detailed routing routes a tree net again.
Such a round lets the global router take a net's non-default rule off and detour it.

Feed each partition's ``clk`` pin early by that partition's insertion delay.
Its Liberty view gives the delay as the clock tree paths of the ``clk`` pin, for a sharp edge at the pin.

.. list-table:: Partition clock, from its hand-off Liberty views
   :header-rows: 1

   * - Corner
     - Insertion delay, min / max (ns)
     - ``clk`` pin capacitance (pF)
   * - ss
     - 2.295 / 2.817
     - 0.188
   * - tt
     - 1.274 / 1.568
     - 0.177
   * - ff
     - 0.854 / 1.043
     - 0.162

The delay inside grows with a slower edge at the pin, so check the arrival at the partition registers in flat timing (``make flat-timing``) and not only against the view.
The partition registers must lie within 0.15 ns of the mean clock arrival at the top's registers, at ss and at ff, and every port budget counts from that mean.
The top's tree was built on the partition's abstract after its clock tree, whose insertion delay is shorter (2.101 / 2.761 ns at ss).
The ECO stage therefore times the routed top at ss and at ff with each choice of cell ahead of the top's register trees, counting each partition from its ``clk`` pin and the final partition's register arrival behind it, and takes the choice that brings every partition nearest the top registers' mean.
Flat timing of run ``r11``, whose ECO stage had a fixed ``clkbuf_16`` there, put three partitions 0.177 to 0.185 ns before the top registers' mean at ss.
In run ``r12`` the ECO stage chose no cell, predicting +0.016 to +0.113 ns at ss, and flat timing put the partition registers +0.102 (``u_part0``), +0.030, +0.017 and +0.015 ns (``u_part3``) from the top registers' mean at ss and +0.028 to -0.008 ns at ff, within 0.15 ns.
In run ``r16`` it chose no cell again, and flat timing put the partitions' register means +0.036 to +0.069 ns from the top registers' mean at ss and -0.005 to +0.010 ns at ff.


Reset
-----

``rst_n`` is asynchronous and active low, and it reaches only the top's two-stage synchronizer.
The synchronizer drives one distribution register for each partition and one for the top logic, so every partition and the top leave reset on the same edge, and inside both levels the reset is synchronous.
Hold ``rst_n`` low across at least two rising edges of ``clk`` (Perlis-CORR specification, Reset).
The top bounds the path from ``rst_n`` to the synchronizer to 5 ns, and it has no input budget.
The snapshot feedthrough has no reset and passes beats while the correlator is in reset.

Scan
----

Scan uses muxed flops and shifts at 20 MHz (clock ``core`` at 50 ns) with ``scan_en`` high.
The 20 chains run from ``scan_in[i]`` to ``scan_out[i]``.
No chain crosses a partition boundary, and the 8 flops of the reset synchronizer and distribution are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops in each chain
   * - 4p to 4p + 3
     - ``u_partp``, p = 0 to 3
     - 2,143, 2,143, 2,143 and 2,140
   * - 16 to 19
     - the top logic
     - 780

``make scan-sim`` shifts 2,408 random bits through every chain of the final netlists of both levels and compares them at the outputs (37,544 flops, run ``r16``, passed).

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

Top port budgets
----------------

The top's own ports count from the mean clock arrival at the top's registers, as the partition's do.
The chip side of each path must fit the budgets below, and every minimum is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - func (ns)
     - shift (ns)
   * - ``snap_in_*``
     - in
     - 4.9
     - 4.9
   * - ``snap_out_*``
     - out
     - 4.9
     - 4.9
   * - ``sample_i``, ``sample_q``
     - in
     - 6.7
     - 6.7
   * - ``cfg_valid``, ``cfg_first``, ``cfg_data``, ``meas_ready``
     - in
     - 5.5
     - 5.5
   * - ``cfg_ready``, ``meas_valid``, ``meas_first``, ``meas_data``
     - out
     - 5.5
     - 5.5
   * - ``scan_in``
     - in
     - 4.0
     - 12.5
   * - ``scan_out``
     - out
     - 4.0
     - 12.5
   * - ``scan_en``
     - in
     - held at 0
     - 12.5

The feedthrough ports have no register in the top: ``snap_in_*`` goes straight to ``u_part0`` and ``u_part3`` drives ``snap_out_*``.
``rst_n`` has no budget, as above.

Budget sheet
------------

Every budget counts from the mean clock arrival at the registers of its own level, in both modes and at every corner.
The margins are the smallest of the four instances over both modes at ss and ff, from flat timing of run ``r11`` (commit 4db3057, runs/top_route.rst). Flat timing of run ``r12`` gives the margins of each instance in runs/rebudget.rst (Final build); its smallest are +0.544 ns (setup) and +0.160 ns (hold), both at the feedthrough inputs of ``u_part0``.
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
     - +0.522, ``u_part0``
     - +0.180, ``u_part0``
   * - feedthrough out
     - -0.2 / 6.2
     - -0.2 / 6.2
     - +1.003, ``u_part3``
     - +0.386, ``u_part3``
   * - samples
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.222, ``u_part0``
     - +0.342, ``u_part3``
   * - configuration
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.979, ``u_part0``
     - +0.342, ``u_part3``
   * - measurements
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.058, ``u_part3``
     - +0.234, ``u_part1``
   * - measurement credit
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.431, ``u_part0``
     - +0.347, ``u_part2``
   * - gps request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.814, ``u_part0``
     - +0.234, ``u_part1``
   * - gps read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.041, ``u_part3``
     - +0.352, ``u_part2``
   * - bds request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.934, ``u_part1``
     - +0.248, ``u_part0``
   * - bds read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.719, ``u_part3``
     - +0.356, ``u_part3``
   * - sec request
     - -0.3 / 7.0
     - -0.3 / 7.0
     - +4.436, ``u_part3``
     - +0.172, ``u_part1``
   * - sec read data
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +3.090, ``u_part0``
     - +0.383, ``u_part0``
   * - reset
     - -0.2 / 7.0
     - -0.2 / 7.0
     - +5.316, ``u_part0``
     - +0.342, ``u_part3``
   * - scan in
     - -0.2 / 7.0
     - -0.2 / 20.0
     - +0.687, ``u_part3``
     - +0.355, ``u_part1``
   * - scan out
     - -0.2 / 7.0
     - -0.2 / 20.0
     - +0.716, ``u_part3``
     - +0.386, ``u_part1``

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
     - +0.522 / +0.180
     - ``u_gps_a`` port 0, 1335, +3.509 / +0.387
     - ``u_bds_a`` port 0, 675, +4.435 / +0.400
     - ``u_sec`` port 0, 1701, +3.090 / +0.383
   * - ``u_part1``
     - ``u_part0`` across the channel
     - +2.524 / +0.596
     - ``u_gps_a`` port 1, 378, +4.672 / +0.384
     - ``u_bds_a`` port 1, 1302, +4.149 / +0.462
     - ``u_sec`` port 0, 657, +4.252 / +0.408
   * - ``u_part2``
     - ``u_part1`` across the channel
     - +2.593 / +0.566
     - ``u_gps_b`` port 1, 488, +4.572 / +0.352
     - ``u_bds_b`` port 1, 1051, +4.145 / +0.370
     - ``u_sec`` port 1, 1031, +4.045 / +0.404
   * - ``u_part3``
     - ``u_part2`` across the channel
     - +2.598 / +0.566
     - ``u_gps_b`` port 0, 1226, +3.041 / +0.371
     - ``u_bds_b`` port 0, 662, +3.719 / +0.356
     - ``u_sec`` port 1, 2076, +3.293 / +0.412

The feedthrough inputs of ``u_part0``, driven from the top's west port, bind the feedthrough budget (+0.522 ns setup, +0.180 ns hold), while the instances driven by a neighbour keep more than 2.5 ns.
The smallest table read setup margins are the GPS read of ``u_part3`` (+3.041 ns) and the secondary read of ``u_part0`` (+3.090 ns, 1,701 um from ``u_sec``), so the 7.0 ns budget of the south ports fits all four table contexts, and the hold margins of every table read lie between +0.35 and +0.47 ns.

SRAM views
----------

The PDK gives the SRAMs a typical view only, so every SRAM path at ss and ff is an estimate.
The top's SDC derates the SRAM cells by at least 10% on both sides, and at ss by 2.0 late on top of that, because the Liberty tables of the PDK's own flops and buffers are 1.64 to 1.95 times slower at ss than at tt.
At ff the early derate is 0.6, because the same cells are 0.64 to 0.73 times as fast there.

The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of transition.
The top's flow and its sign-off read the PDK's own SRAM timing views unchanged.
Each of these pins is driven by a ``clkinv_16`` that stands beside it, fed by a second ``clkinv_16`` and a ``buf_8`` beside that, so the chain keeps the polarity and gives the pin a sharp edge whatever edge arrives at the ``buf_8``.
The three cells are placed at the floorplan and fixed, and the two ``clkinv_16`` cells and the three short nets are marked dont_touch, so no later repair changes them.
The nets from the last inverters to these pins are a few microns long, and each inverter's diffusion joins its net below the pin's metal.
Run ``r16``, whose floorplan places the last inverters of all pins before the other stages, measured at most 0.0391 ns at ss, 0.0260 ns at tt and 0.0199 ns at ff, and setup and hold slacks of at least +4.188 ns and +0.310 ns at these pins (``make top-report``).

Open items
----------

Run ``r18``, whose views are committed, gives SIGNOFF PASS at both levels, and its flat timing and GDS antenna check pass.
It was not built by one ``make signoff`` from a clean checkout.
The partition's LEF states the gate area of the buffer behind each signal pin, also for the 59 pins whose nets inside climb above the pin's layer and join that buffer to the pin's metal only through a higher layer.
Those pins are listed in ``build/corr_part/abstract/pin_layers.txt``, which ``make`` writes from the final partition.
Treat such an input as an input with no gate (0.06 um2) in your antenna check and put a diode beside it, as the top's ECO stage does.
These items stay open, each with its figure in signoff/pending, and none of them is a sign-off check:

- Detailed routing moves some of the top's clock tree nets onto met1 and met2 (6.6% and 10.4% of the tree wiring); the clock pin slew, the port skew and the arrival at the partitions are met.
- The nets that feed the partitions' ``scan_en`` pins run partly on met1 (808 of 1,499 um to ``u_part2``); ``scan_en`` still reaches the partitions 13.8 to 14.8 ns after the clock edge at ss against 20.0 ns.
- No BeiDou B1C chips are typed in from the interface control document, and the testbench weaknesses listed there.
