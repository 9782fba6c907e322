Clock root, feedthrough drivers and antennas at the partition pins
==================================================================

Run ``r17`` left three faults in the delivered layout: flat timing clocked ``u_part2`` and ``u_part3`` about 0.50 ns after the top registers' mean at ss, the partition's electrical check failed on the drivers of the new east feedthrough buffers, and three pieces of the top's merged GDS stayed over their antenna ratio.
Run ``r18`` mends all three in the flow scripts.
It ran the partition's ECO stage again on the partition's routed database of run ``r17`` at 668e27b, and the top from its floorplan at c1a12c2, on the partition's abstract after the clock tree, whose sources were unchanged.
The top's ECO stage was built five times in all, each on the same routed top, as the GDS check and sign-off found the faults below: at c1a12c2, twice from the working tree before 7d7438d, at 7d7438d, and at 84d2ab4, whose result is the delivered layout.
Every build was made in one checkout over a kept build folder, not by one ``make signoff`` from a clean checkout.

Late clock of the east partitions
---------------------------------

In run ``r17`` the first diode round after detailed routing put a diode on the north tree's root net, ``clknet_0_clk_north_net6276``, and the global router routed the net again:

.. code-block:: text

   [INFO GRT-0015] Inserted 1349 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_north_net6276

Detailed routing then took the net 4,316 um (2,976 um of met3 and 1,212 um of met4) for a span of 706 um between its driver at x 2,486 um and its loads at x 2,124 and 2,830 um.
At ss the root buffer drove 0.600 pF at 0.898 ns of slew, and the east load saw its edge 0.21 ns after the west one (report_checks on the final top with the flow's SPEF).
The registers of ``u_part2`` and ``u_part3`` were then about 0.39 ns behind those of ``u_part0`` and ``u_part1``, which no trim cell ahead of the top's register trees can correct.

The clock tree hook now puts a ``diode_2`` beside every clock buffer, partition ``clk`` pin and SRAM clock pin of the tree (``top_clock_diodes.tcl``, 515 diodes), and the ECO does the same for the clock nets that its edits add.
In run ``r18`` the router gave no ``GRT-0273``, the root net is 717 um long, and after detailed routing the flow's diode rounds put diodes on 4 of the 561 clock nets: the clock port's net (265 um of met4, with its rule) and three register leaves.

The ECO's splits of wide leaves and crowded branches count the loads of each clock net.
With the tree's diodes among them, the first ECO of the run split 35 branches that the clock tree hook had left at 16 buffers or fewer and routed their parent nets again: ``clknet_3_0_0_clk_north_net6276_regs`` went to 3.1 mm for a span of 750 um, with 1.68 ns of slew at ss, and hold stood at -0.503 ns at ss before the second pass.
The diodes now come off the clock nets while the splits count and go back to the net of their nearest sink (0 branch splits).

Feedthrough drivers
-------------------

Run ``r17``'s partition ECO timed the nets that its edits changed by an estimate, and left the ``buf_2`` cells that drove the east feedthrough pins driving about 460 um of met3 to the new buffers: 7 pins over the 1.5 ns slew limit and 4 drivers over their capacitance limit at ss.
The partition's ECO stage now has a second pass, which extracts the first pass's database and repairs again, as the top's does.
In run ``r18`` it found 10 slew and 5 capacitance pins in that extraction, repaired them and rerouted 32 nets.
The partition's sign-off passes its electrical check.

Antennas at the partition pins
------------------------------

The three pieces of run ``r17`` were on nets into south input pins of ``u_part0`` and ``u_part1``, where the first gate behind a pin lay up to 530 um inside (``tbl_bds_rvalid``: 481 um of met4 to its input buffer), metal that the top's check does not see.
The partition's ECO now puts a ``buf_6`` beside every signal pin but ``clk`` (478 pins), and its GDS passes the check.

At the top the next GDS check still found two pieces: met2 526.8 and met3 421.0 against 400 at SCD gates of the top on ``u_part0``'s ``tbl_bds_rdata[17]`` and ``[24]``.
Legalization had put the pin buffers of the crowded south groups up to 56 um from their pins, and 59 of the 478 pin nets climb above the pin's layer to reach them (``tbl_bds_rdata[17]``: 36.3 um of met2 and 19.8 um of met3 inside).
Such a net joins its gates and drivers to the top's wires only through the higher metal, while its metal on the pin's layer adds to the top's piece.
``flow/scripts/part_pin_layers.tcl`` now lists the layers of every pin net of the final partition (``pin_layers.txt``).
The top's ECO puts a diode beside each climbing pin of every instance (236) and beside each partition or SRAM input whose net stands above 70% of a side-area ratio, and, after the next GDS check, it gives each climbing pin with a gate behind it (41) 0.06 um2 of gate area in its own check: with the buffer's gate area from the abstract, check_antennas had read 1,441.6 on the met3 of ``u_part3``'s ``tbl_sec_rvalid``, where the GDS gave 5,941.2 against 3,130.3.

The diodes and reroutes of that ECO slowed nets into the partitions: sign-off's electrical check found 36 antenna diode pins over the slew limit (worst ``macrodiode_eco_89/DIODE``, 1.948 ns at ss).
The split of nets with slow diodes, which ran only in the first pass, now runs in both passes and never on a clock net.

Results
-------

.. image:: corr_top_r18.png
   :width: 600
   :alt: Final top of run r18, with its ECO

.. list-table::
   :header-rows: 1

   * - Build of the top's ECO stage
     - What was found
   * - c1a12c2
     - SIGNOFF PASS (31 checks) and FLAT PASS; ``make gds-antenna``: met2 526.8 and met3 421.0 against 400 at the SCD gates on ``u_part0``'s ``tbl_bds_rdata[17]`` and ``[24]``
   * - working tree, with the diodes at the climbing pins
     - ``signoff run --only electrical``: 36 antenna diode pins over the slew limit, worst 1.948 ns at ss
   * - working tree, with the diode splits in both passes
     - stopped by hand: the second pass split two clock branch nets behind a ``buf_16``
   * - 7d7438d
     - SIGNOFF PASS (31 checks); ``make gds-antenna``: met3 5,941.2 against 3,130.3 at the SCD gate on ``sec_rvalid[3]``, into ``u_part3``'s ``tbl_sec_rvalid``
   * - 84d2ab4
     - SIGNOFF PASS (31 checks), FLAT PASS, ``make gds-antenna`` passes at both levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``r17``
     - Run ``r18``
   * - North tree root net, routed length
     - 4,316 um
     - 717 um
   * - Partition registers against the top registers' mean, ss
     - +0.112 to +0.503 ns
     - -0.062 to -0.013 ns
   * - Partition registers against the top registers' mean, ff
     - up to +0.170 ns
     - -0.032 to -0.020 ns
   * - Least hold margin of a port group outside the partition, ss
     - -0.085 ns (``u_part2`` samples)
     - +0.093 ns (``u_part0`` feedthrough in)
   * - Flat timing, func mode, setup at ss, hold at ss and ff
     - FLAT FAIL
     - FLAT PASS, +0.672, +0.525 and +0.068 ns
   * - Partition pins over the slew and capacitance limits
     - 7 and 4
     - 0 and 0
   * - Pieces of the final GDS over their ratio, partition and top
     - 0 and 3
     - 0 and 0
   * - Partition setup at ss and hold at ff
     - +0.079 and +0.116 ns
     - +0.070 and +0.114 ns
   * - Top setup at ss and hold at ff
     - +1.690 and +0.052 ns
     - +1.875 and +0.068 ns
   * - Top port skew at ss
     - 0.396 ns
     - 0.172 ns
   * - Top cell area
     - 208,126 um2
     - 213,292 um2

On run ``r18`` the scan shift simulation (20 chains, 37,544 flops), the floorplan rules (21), the SRAM pin report (worst transition 0.0394 ns at ss) and ``make handoff-readback`` (difference to sign-off at most 0.0001 ns) pass.
The latency, rate, stop and reset simulations were not run again, because the RTL did not change.

Lines from the reports of the final layouts:

.. code-block:: text

   gds antenna: finished in 170 s, 1.26 GiB peak memory
   PASS gds antenna: no piece above the side-area ratio limit
   gds antenna: finished in 518 s, 1.91 GiB peak memory
   PASS gds antenna: no piece above the side-area ratio limit
   SIGNOFF PASS corr_part: 29 passed; not applicable: frozen, macros, levels, faults, record
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, faults, record
   Level    Registers      Min     Mean      Max   Min-top mean  Mean-top mean   Max-top mean Beyond 0.15
   top           3128    5.372    5.689    5.867         -0.317         +0.000         +0.178 309
   u_part0       8606    5.476    5.677    5.948         -0.213         -0.013         +0.259 1061
   u_part1       8606    5.463    5.664    5.936         -0.226         -0.026         +0.246 1105
   u_part2       8606    5.426    5.627    5.899         -0.263         -0.062         +0.209 1895
   u_part3       8606    5.440    5.641    5.912         -0.249         -0.049         +0.223 1772
   FLAT PASS

What is left
------------

The hand-off LEF of the partition still states the buffer's gate area on the 59 pins whose nets climb inside, and the integration notes tell the next level to treat those inputs as having no gate and to put a diode beside them, as the top's ECO does.
The abstract's own script was not changed, because a new abstract after the partition's clock tree starts the top again from synthesis.
The ECO's diode split on ``scanen_eco_u_part3_net`` put a ``buf_16`` at its far end, 2,508 um from the driver, where the net's diode was at 1.562 ns at ss.
The top's clock tree nets keep 6.6% of their wiring on met1 and 10.4% on met2 (signoff/pending, top_clock_layers).
