Antenna ratios on the merged GDS
================================

A measurement of the top's final GDS built from 79ad941, with the metal and gates inside the partitions and SRAMs, found 439 nets above the technology LEF's side-area ratio, while check_antennas and sign-off's antenna check had passed.
The worst were the top's east output buffers (3,068 on met3 at ``output312/A``, against 400) and the ``scan_en`` feed of ``u_part1`` (1,581 on met3).
Run ``r17`` built both levels from an empty build folder at b0cb14a, with the pin and SRAM antenna areas below, and its ECO stages again at c318346, with the feedthrough buffers and the top's pin areas.
``make gds-antenna`` now measures each level's final GDS in ``make signoff``.

The GDS check
-------------

``scripts/gds_antenna.drc`` builds the connectivity from the gates up to each metal in turn, li1 to met5, and for every piece divides the side area of that metal (perimeter times the LEF's thickness) by the gate area in the piece.
A diffusion counts only when the piece already reaches it through that metal or a lower one, and the limit follows the LEF's PWL table in that diffusion area.
Pins on datatype 16 take part in the connectivity, because a partition's wire and the top's wire may meet only there.
Cut layers are not checked.
``make gds-antenna-case`` runs four small layouts whose ratios were worked out by hand: a gate on a long met3 wire fails at 2,139.7 against 400, the same with a diode joined on met1 passes against 2,744, with the diode joined only through met4 it fails again, and a join through a pin shape alone fails as well.
On two routed blocks built for the purpose (the flow's stock gcd and an array of 48 of them, 13,800 cells) the check's ratios and limits equalled check_antennas' to 0.01.
A run on the top takes about 14 minutes and 1.9 GiB on four threads.

Causes
------

- The PDK's SRAM LEFs state no antenna areas, so check_antennas saw no gate behind an SRAM input.
- The partition abstract stated, for each pin, the diffusion of every driver and diode on the net inside the partition, and the top's check took it as joined at the pin's layer. A net inside the partition that climbs to a higher metal joins its diffusion only through that metal.
- The feedthrough bus runs about 460 um on met3 from each partition's midway register to its east pin, and about 230 um from each west pin to its first gate (``snap_out_data[5]``: 460.8 um of met3 from ``place1844``). Neither partition's check sees both halves, and at the top a west pin's gates and the neighbour's east wire form one met3 piece.
- The top's database holds the partition master that its floorplan read, the abstract after the partition's clock tree. Its pins state the gates of the unrouted partition: ``scan_en`` stated 1.485 um2 there and 0.126 um2 in the final abstract, after hold repair put one ``dlygate4sd3_1`` behind the pin. check_antennas read 283.6 on the met2 of ``u_part1``'s ``scan_en`` feed where the GDS gave 3,383.3.

Fixes
-----

- ``scripts/lef_gate_areas.tcl`` writes run-time copies of the SRAM LEFs with ``ANTENNAGATEAREA 0.06`` on every input (59 pins of the 2 KB macro and 34 of the 1 KB macro). The top's flow and its sign-off configuration read the copies.
- ``flow/scripts/pin_antenna.tcl`` writes the pin areas of both levels' abstracts. An input with no gate behind it gets 0.06 um2. A diffusion is stated only where the net's wires inside the block use no layer above the pin's, and an unrouted block states none (after the clock tree: 267 of 479 pins with a gate and no diffusion; final: 316 pins with a diffusion, 23 left out).
- The top's jumpers after global routing repair down to 70% of each ratio (``ANTENNA_JUMPER_MARGIN``).
- The partition's ECO stage puts a ``buf_6`` beside each of the 290 feedthrough pins (``flow/scripts/part_eco_edits.tcl``).
- The top's ECO replaces the antenna model of every partition pin by the final abstract's areas before it repairs (``flow/scripts/top_eco_edits.tcl``).

Results
-------

.. image:: corr_top_r17.png
   :width: 600
   :alt: Final top of run r17, with its ECO


.. list-table::
   :header-rows: 1

   * - Layout
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
     - Worst piece
   * - ``corr_part`` ``r17``, before the feedthrough buffers
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
     - met3 3,644.9 against 3,643.3 (gates of ``snap_in_data[102]``)
   * - ``corr_top`` ``r17``, before the feedthrough buffers and the pin areas
     - 0
     - 0
     - 4
     - 492
     - 1
     - 1
     - met3 9,746.8 against 3,821.5 (west gates of ``u_part1`` to ``u_part3`` and the east output buffers)
   * - ``corr_part`` ``r17``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 
   * - ``corr_top`` ``r17``
     - 0
     - 0
     - 2
     - 1
     - 0
     - 0
     - met2 486.9 against 400 (SCD gate of ``u_bds_a_port1/response_valid``, a net into ``u_part1``)

The first top build of the run had no violation left in check_antennas after its ECO, and its GDS gave the second row.

In the flow, the top's global routing put 699 jumpers on 586 nets, and five diode rounds after detailed routing added 2,334 diodes and left 9 violations for the ECO stage.
The partition's routing put 90 jumpers and 1,132 diodes, and its ECO stage cleared 58 violations in two rounds after the feedthrough buffers were routed.

What is left
------------

Three pieces of the top stay over their ratio, each on a net into a partition pin, where the partition's own metal adds to the top's wires and check_antennas sees only the top's part: met2 486.9 against 400 at ``u_bds_a_port1/response_valid`` (net ``gps_a_port1_data[12]``, which also feeds ``u_part1/tbl_gps_rdata[12]``), met2 402.2 against 400 at a gate 30 um inside the south edge of ``u_part0``, and met3 4,929.2 against 4,860.4 at a gate 9 um inside it.
The top's ECO repaired to the full ratio.
A ratio margin for the nets into partition pins in that repair is the next step (signoff/pending, gds_antenna).

The feedthrough buffers cost the partition its electrical check: the ``buf_2`` cells that drove the east pins now drive about 460 um of met3 to the buffers, and after the ECO's reroute 7 buffer inputs are over the 1.5 ns slew limit (worst 1.674 ns) and 4 drivers over their capacitance limit (worst 222.3 fF against 198.7) at ss.
The ECO's repair timed those nets by its estimate and left them.
Upsizing those drivers in the same edit is the next step.
The partition's sign-off gives SIGNOFF OPEN with these two rows in signoff/pending, and the other 28 checks pass (setup +0.079 ns at ss, hold +0.116 ns at ff).

Flat timing of run ``r17`` (``make signoff-flat``) fails in both modes: the registers of ``u_part2`` and ``u_part3`` are clocked +0.503 and +0.498 ns from the top registers' mean at ss (+0.170 and +0.169 ns at ff), against 0.15 ns, where ``u_part0`` and ``u_part1`` stay at +0.145 and +0.112 ns, and seven port groups of the two east instances miss their hold budget outside the partition (worst ``u_part2`` samples, -0.285 ns against -0.200 ns at ss).
Run ``r16`` met them.
The cause in the top's clock tree to the two east partitions was not confirmed. In the first diode round after detailed routing, the global router took the non-default rule off ``clknet_0_clk_north_net6276`` (``GRT-0273``, to reduce congestion), the 4,316 um root net of the north tree, which may have slowed its east branch (signoff/pending, flat_timing).
The scan shift simulation (20 chains, 37,544 flops), the floorplan rules, the four-state reset simulation and the SRAM pin report (worst transition 0.0396 ns at ss) pass on run ``r17``.

Lines from the reports of the final layouts:

.. code-block:: text

   gds antenna: finished in 901 s, 1.88 GiB peak memory
   layer met2 violations 2 listed 2
   piece met2 ratio 486.918 limit 400.000 diffusion 0.0000 at 1534.490 571.645 copies 1 fail
   piece met2 ratio 402.194 limit 400.000 diffusion 0.0000 at 785.800 647.805 copies 1 fail
   layer met3 violations 1 listed 1
   piece met3 ratio 4929.206 limit 4860.440 diffusion 5.6511 at 593.060 626.045 copies 1 fail
   SIGNOFF OPEN corr_part (not signed off): 28 passed; open: electrical
   SIGNOFF OPEN corr_top (not signed off): 30 passed; open: levels
