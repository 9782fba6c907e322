Top clock tree, routing and GDS
===============================

The top was taken from its placement through the clock tree, global and detailed routing and the final stage, on 4 threads, with the partition abstract written from the routed partition (run ``v2`` of ``corr_part``, ``6_final.odb`` and its SPEF, one Liberty view for each corner in a session of its own).
Its timing rests on that abstract and on the SRAMs' typical view, so the flow's figures below are estimates. The flat timing of both levels is recorded in the rebudget record.

Run r1
------

Run ``r1`` at commit 77aedd7 added the top's own scan chains, the clock tree hooks and the routing settings.

Scan.
The four top chains were stitched after global placement, 780 flops each, on ``scan_in[19:16]`` and ``scan_out[19:16]``.
The 8 flops of the reset synchronizer stay out of the chains and hold their value in shift.

Clock tree.
The SRAM clock pins were taken off the clock net before the tree was built, because the tree builder puts macros on a tree of their own, balanced by the insertion delay of their Liberty, and the SRAMs have none.
The builder then made a tree of 5 buffers to the four partition pins and one of 236 buffers to the 3,128 registers, and added 5 delay buffers at the root of the register tree to balance the two.
After the tree each SRAM clock pin was joined to the nearest leaf net of the register tree.

.. code-block:: text

   top_clock: slow corner, 3128 top registers, latency 5.103 to 5.621 ns, mean 5.316 ns
   top_clock: slow corner, u_part0 pin 2.782 ns, its registers about 5.155 ns, -0.161 ns from the top mean
   top_clock: slow corner, u_part1 pin 2.661 ns, its registers about 5.034 ns, -0.282 ns from the top mean
   top_clock: slow corner, u_bds_b/u_sram/clk0 5.625 ns, +0.309 ns from the top mean

These partition figures add the midpoint of the model's clock tree paths to the pin and read early. Flat timing with the partition's own netlist and parasitics put the partition registers at -0.108 to -0.026 ns from the top mean at ss and -0.155 to -0.115 ns at ff.

Global routing.
The first global route stopped with an overflow of 21 (16 on met3, 4 on met1, 1 on met5), one track in each of about 20 cells of the north channel, above the west edge of ``u_gps_a`` and the east edge of ``u_sec``.
The top uses a fifth of its routing capacity, so the reserve on met1 to met3 was lowered from the floorplan's 20% to 10% in ``flow/scripts/top_global_route.tcl``, and the second global route ended with no overflow (17.9% of the capacity used).

.. code-block:: text

   met1            396526         69809           17.61%             0 /  0 /  0
   met3            257418         66620           25.88%             0 /  0 /  0
   Total          1139209        203414           17.86%             0 /  0 /  0

Detailed routing.
The detailed route ended with no violation after 44 minutes. Antenna repair inserted 2,800 diodes during global routing and 454 more in three rounds after detailed routing, each followed by another detailed route.

Final stage.
The final report, with the flow's extraction, missed setup by 0.87 ns at ss and showed 812 pins over their slew limit and 77 over their capacitance limit.
The worst path ran from ``u_table_loader/write_addr[2]`` to the address of ``u_bds_b`` through a ``buf_2`` that took 5.63 ns, because the antenna diodes on its 1.5 mm net raised its slew to 7.14 ns.
Most other slew misses were nets with 10 to 30 diodes.

.. code-block:: text

   place5174/A                             1.50    7.14   -5.64 (VIOLATED)
   ANTENNA_3166/DIODE                      1.50    7.14   -5.64 (VIOLATED)
   u_cfg_router/part_cfg_data[5]$_DFFE_PP_/Q    1.48    2.30   -0.81 (VIOLATED)

The GDS was written (``6_final.gds``, with the partition and SRAM layouts merged).

Fix.
The top now keeps half of the slew limit and a fifth of the capacitance limit in hand during repair (``SLEW_MARGIN`` 50, ``CAP_MARGIN`` 20), so that long nets are buffered before routing and the diodes that follow stay inside the limits.
From the flat timing, the clock pins of ``u_part2`` and ``u_part3`` get one ``clkbuf_16`` each.

Run r2
------

Run ``r2`` rebuilt the top from synthesis with the sources of commit da217df: the slew and capacitance margins of the repair, a ``clkbuf_16`` at the ``clk`` pins of ``u_part2`` and ``u_part3``, a functional scan budget of 4.0 ns at the top's scan pins, and ``rst_n`` delayed from the clock source.

Global routing ended with no overflow (17.9% of the capacity used) and added 2,497 antenna diodes. Detailed routing ended with no violation, and antenna repair added 1,626 diodes in five rounds after it, with 11 nets still over the rule. The detailed route and its antenna rounds took 51 minutes on 4 threads.
The final report met setup (worst +2.04 ns at ss, from the flow's extraction) and hold, with 2 pins over the slew limit and 1 over the capacitance limit, all on one net.

The whole sign-off run of this database (``build/signoff/corr_top``, partition ``eco`` views) passed 26 checks, among them slack (setup +1.891 ns, hold +0.080 ns), DRC, LVS, IR drop (0.039%), power (72.3 mW), bench, coverage and mutants. It failed these:

.. code-block:: text

   FAIL  antenna      11 nets break an antenna rule: fifo_data[14] on met3 at u_meas_merge/place4476/A (ratio 417.84, at most 400.00) ...
   FAIL  electrical   slew/func/ss_100C_1v60: 13 pins over; worst ANTENNA_979/DIODE 1.632 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 1 pins over; worst u_table_loader/write_data[29]$_DFFE_PP_/Q 206.3 fF (at most 194.1)
   FAIL  clocks       slew/func/tt_025C_1v80: 182.52 ps (at most 150), u_gps_b_port0/response_data[27]$_DFFE_PP_/CLK; 7 of 3128 pins over
   FAIL  levels       corr_part: build/signoff/eco_check_2/report.json says FAIL

Flat timing of this database with the partition's ``eco`` views met setup and hold and every port budget, but put the partition registers 0.31 ns after the top registers' mean at ss (runs/rebudget.rst): the tree of run ``r2`` came out 0.33 ns faster than that of ``r1`` at ss.
The buffers at ``u_part2`` and ``u_part3`` are not the cause, since ``u_part0`` and ``u_part1``, which have none, were as late.

ECO
---

``make top-eco`` runs the same ECO script as the partition (``flow/scripts/eco.tcl``) on ``base/6_final.odb``, with the top's own edits (``flow/scripts/top_eco_edits.tcl``), and writes the variant ``eco``.
It extracts the database with the kit's rules, times the unchanged nets with that SPEF, and its setup and hold on the source database equalled sign-off's (+1.891 ns and +0.080 ns).
The edits of this first ECO were:

- a ``clkbuf_16`` at the root of the register tree, ahead of ``clkbuf_regs_0_core``, which moves the top's registers and the SRAMs later by about 0.25 ns at ss and 0.07 ns at ff;
- a ``clkbuf_8`` at each SRAM clock pin more than 100 um from its leaf buffer (five pins, 131 to 292 um);
- ``repair_design`` with a 15% margin, which mended 12 of the 14 slew misses, and antenna repair after the incremental route, which cleared all 11 antenna nets.

Sign-off of the ``eco`` database (``build/signoff/corr_top``) passed antenna and everything that passed before, and flat timing then met every target:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r2``
     - ``eco``
   * - Antenna nets over the rule
     - 11
     - 0
   * - Pins over the slew limit at ss
     - 13
     - 2 (``u_table_loader/write_data[29]``, 1.579 ns)
   * - Pins over the capacitance limit at ss
     - 1
     - 1 (the same net, 206 fF against 194.1 fF)
   * - Clock pin slew at tt (limit 150 ps)
     - 182.5 ps, 7 pins over
     - 184.9 ps, 7 pins over
   * - Partition registers from the top registers' mean, flat, ss
     - +0.309 to +0.322 ns
     - +0.117 to +0.134 ns
   * - The same at ff
     - +0.076 to +0.095 ns
     - +0.007 to +0.024 ns
   * - Flat setup at ss, hold at ff
     - +0.224 ns, +0.092 ns
     - +0.224 ns, +0.084 ns

The clock slew miss was not caused by the SRAM clock wires, as first thought.
Its registers hang on a leaf net whose eight sinks spread over 640 um of the south channel, where the read data registers of ``u_gps_b`` port 0 stand along the macro's data pins.
The remaining slew and capacitance miss is one register in the north channel that drives a repeater 443 um away in the south channel, across ``u_gps_a``, where no repeater can stand.

Second ECO attempt
------------------

A second ECO (variant ``eco2``, not kept) added two edits to the first: a ``buf_8`` beside every register whose output crosses the SRAM row (19 registers), and a ``clkbuf_8`` for the loads more than 200 um from their leaf buffer on each side (5 groups).
Its own timing showed no slew or capacitance miss, but ``signoff run --only antenna,electrical,clocks,slack,parasitics`` (``build/signoff/top_eco2_check``) found it worse than the first ECO:

.. code-block:: text

   FAIL  antenna      6 nets break an antenna rule: u_meas_merge/net4433 on met5 at u_meas_merge/_170_/A1 (ratio 6404.23, at most 4517.00) ...
   FAIL  parasitics   7 of 9325 loaded nets have no or partial parasitics (unrouted or open?): cross_eco6471, cross_eco6472, ...
   PASS  electrical   19 of 19 items passed
   FAIL  clocks       slew/func/tt_025C_1v80: 159.68 ps (at most 150), g_fifo[3].u_meas_fifo/storage[14][20]$_DFFE_PP_/CLK; 10 of 3128 pins over

The buffers across the SRAM row left their long nets unrouted or open, and the split leaves moved the clock slew miss to other registers.
The first ECO stays the top's final database, its script holds only the edits of that ECO, and the remaining slew, capacitance and clock slew misses are listed in signoff/pending.
A third attempt would move the registers of the long net into the south channel and build the leaves of the read data registers with a smaller cluster diameter at the clock tree stage, which needs a new run from placement.

Run r3
------

Run ``r3`` was the third attempt at the clock slew and the crossing net, rebuilt from placement with the scripts of commit 99fdc93 on the branch ``top-r3`` (4 threads, the floorplan of ``r2``).
It made two changes to the hooks.

- Placement repair puts a ``buf_8`` beside every register output with a load more than 300 um away across the SRAM row (59 registers), because the placement estimate of such a wire was about half of its routed load.
- The clock tree hook cuts every leaf of the register tree that spans more than 150 um into halves until no group is wider, and gives each group but the nearest a copy of the leaf buffer on the same parent net (64 buffers), so the depth of the tree is kept.

Global routing ended with no overflow (18.1% of the capacity used) after 17 extra iterations, and detailed routing with no violation after 72 minutes and five antenna rounds. The worst clock pin slew at tt, from the global route estimate, fell from 171 ps in ``r2`` to 128 ps, and from the flow's extraction of the routed database it was 123 ps with no pin over 130 ps.

The first sign-off checks of its ECO found 93 nets without parasitics, all of them buffer nets that the hooks had named like their buffers (``cross_row6187`` as both a net and an instance).
A SPEF name map gives both the same index, and the net then loses its parasitics. This was also the cause of the 7 open nets of the second ECO attempt above.
The ECO now renames such nets first (105 nets), and the hooks on the branch name their nets apart.

With the rename, ``signoff run --only antenna,parasitics,slack,clocks,electrical`` on the ECO database (``build/signoff/r3_eco``) gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_sec_port0/_58_/A1 1.542 ns (at most 1.5), ANTENNA_349/DIODE 1.542 ns (at most 1.5)
   PASS  slack        42 of 42 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row corr_top:clocks:slew/*: remove the row

The clock slew and the crossing net were met. One other net was now over its slew limit: a ``buf_6`` in the north channel 634 um from its only load.

Flat timing of this database (``build/flat_r3_eco``) met setup (+0.039 ns at ss) and hold (+0.460 ns at ss, +0.083 ns at ff), but put the registers of ``u_part0`` 1.622 ns after the top registers' mean at ss (0.510 ns at ff), while ``u_part1`` to ``u_part3`` stood at +0.017 to +0.069 ns, and the hold budgets of every south port group of ``u_part0`` failed.
The clock net from ``clkbuf_1_0_1_clk`` to ``u_part0/clk`` was routed on met1 and met2 only, down through a gap between the SRAMs and along the south channel, 1,160 um of met2 and 1,243 um of met1 (0.44 pF), which left the pin at 1.94 ns of slew. In ``r2`` the same net ran 771 um on met3 (0.20 pF).
The route guides show that the global router kept 207 of the 305 clock nets of the top on met1 and met2, although the routing hook asks for clock nets on met3 to met5, so that setting does not act as expected.
The same database with the root clock buffer of the ECO left out (``TOP_ECO_ROOT_BUFFER=0``, ``build/flat_r3_eco_noroot``) put ``u_part1`` to ``u_part3`` 0.22 to 0.27 ns late at ss, so the root buffer is still needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco`` (final)
     - ``r3`` with its ECO
   * - Clock pin slew at tt (limit 150 ps)
     - 184.9 ps, 7 pins over
     - met (sign-off clocks check)
   * - Pins over the slew limit at ss
     - 2 (one net, 1.579 ns)
     - 2 (one net, 1.542 ns)
   * - Pins over the capacitance limit at ss
     - 1 (206 fF against 194.1 fF)
     - 0
   * - Sign-off setup at ss, hold
     - +1.689 ns, +0.071 ns
     - +1.636 ns, +0.083 ns
   * - ``u_part0`` registers from the top registers' mean, flat, ss and ff
     - +0.117 ns, +0.007 ns
     - +1.622 ns, +0.510 ns

Run ``r3`` is not kept, because its flat timing fails. The ECO database of ``r2`` stays the final one, and the two misses stay open in signoff/pending after three attempts (two ECOs and this run).
The next run needs the partition clock nets routed on met3 and above (the reason the router ignores the clock layer range is not found yet), and a repeater on the north-channel net above.
A rebuild of ``r3`` from the branch with the renamed nets (``r4``) gave the same final report (setup +1.73 ns from the flow's extraction, 3 slew, 1 capacitance and 8 hold pins before the ECO) and the same route of the ``u_part0`` clock net, so the names do not change the result.

.. image:: corr_top_r3.png
   :width: 600
   :alt: Routed top of run r3

Sign-off of the first ECO
-------------------------

``signoff run signoff/corr_top.toml --record`` at 8bf65b0 on the first ``eco`` database, with the partition signed off at its own level, gave SIGNOFF OPEN: 28 checks passed, among them slack (setup +1.689 ns, hold +0.071 ns), DRC, LVS, antenna, IR drop (0.039%), levels and the bench, and clocks and electrical are open under their rows of signoff/pending. The power of the whole bank on the bench's workload is 357.8 mW, each partition copy counted with its own run's power.

Fourth attempt: the ECO in two passes
-------------------------------------

The fourth attempt went back to the routed database of run ``r2`` and put the edits of run ``r3`` into the ECO script, through procedures that the hooks share (``flow/scripts/top_buffers.tcl``).
The ECO now runs twice.
The first pass makes the edits and times the nets that it changes by an estimate, and the second repairs again from an extraction of the first pass's routes, because in run ``r3`` a ``buf_4`` that the first pass only resized to a ``buf_6`` kept a 634 um detoured net at 1.542 ns of slew.

The first try (variant ``eco3``, 471dcb5) put a ``buf_8`` beside the 19 register outputs that cross the SRAM row and split 34 wide leaves with 59 copies of their leaf buffers.
``signoff run --only antenna,parasitics,slack,clocks,electrical`` met clocks and electrical, with setup +1.587 ns and hold +0.057 ns, but flat timing failed the hold budget of three output groups of ``u_part3`` at ss:

.. code-block:: text

   FAIL u_part3 measurements hold: outside part -0.371 ns against the budget -0.300 ns
   FAIL u_part3 gps request hold: outside part -0.309 ns against the budget -0.300 ns
   FAIL u_part3 bds request hold: outside part -0.399 ns against the budget -0.300 ns

Every copy of a leaf buffer hangs on the parent branch net.
``clknet_4_10__leaf_clk_regs`` took 17 of them, 34 loads over 1.4 mm, and drove 0.836 pF at 1.24 ns of slew, so the FIFO of ``u_part3`` under it was clocked up to 0.6 ns after the top registers' mean.
The second try (variant ``eco4``, 4e340ed) also cuts every branch with more than 16 loads into groups, each with a copy of the branch buffer on the same parent net (9 branches, 10 buffers).
It is the top's final ``eco`` database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO
     - ``eco3``
     - ``eco4`` (final)
   * - Clock pin slew at tt (limit 150 ps)
     - 184.9 ps, 7 pins over
     - met
     - 90.3 ps
   * - Worst slew at ss (limit 1.5 ns)
     - 1.579 ns
     - met
     - 1.238 ns
   * - Pins over the capacitance limit at ss
     - 1
     - 0
     - 0
   * - Sign-off setup at ss, hold
     - +1.689 ns, +0.071 ns
     - +1.587 ns, +0.057 ns
     - +1.668 ns, +0.057 ns
   * - Partition registers from the top registers' mean, flat, ss and ff
     - +0.117 to +0.134 ns, +0.007 to +0.024 ns
     - +0.025 to +0.046 ns, -0.024 to -0.008 ns
     - +0.092 to +0.118 ns, +0.001 to +0.014 ns
   * - Flat timing
     - FLAT PASS
     - FLAT FAIL, three hold budgets of ``u_part3`` at ss
     - FLAT PASS

Trial of the clock fixes at global routing
------------------------------------------

Beside the ECO, the cause of the clock routes of run ``r3`` was traced on its placement (branch ``top-close``, work folder ``corr_top_r5``), with test sessions of the global router that printed the route guides of every clock net.

- The first global route keeps every clock net that reaches no register clock pin on met3 to met5. A net that ends on a partition's ``clk`` pin counts as a leaf and takes the signal layers.
- With the pin access that the flow computes first, the route had overflow and needed 18 extra rounds, and those rounds moved the clock net to ``u_part0`` and ``u_part1`` off met3, down through the gaps of the SRAM row and back on met1 and met2 (1,199 um and 1,227 um of guides). Without a reserve on met1 to met3 the route needed 6 rounds and kept that net on met3 and met4.
- The global router's diode repair also routed the clock nets that got a diode again on met1 and met2. Repair by jumpers only kept their layers and left 294 nets for the diodes after detailed routing.
- A ``clkbuf_16`` beside the ``clk`` pin of all four partitions, in place of two, put the four partitions within 0.02 ns of each other, +0.11 to +0.13 ns at ss and +0.05 to +0.06 ns at ff from the top registers' mean on global route parasitics.

These changes stay on the branch, because the final database keeps the placement and clock tree of run ``r2`` and ``make signoff`` must rebuild it from the committed hooks.
The branch's detailed route was started but is not part of any result here.

Final sign-off
--------------

``signoff run signoff/corr_top.toml --record`` at 51e8fae on the final ``eco`` database, with the partition signed off at its own level (8bf65b0), gave SIGNOFF PASS:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  clocks       10 of 10 items passed, 206 s
   PASS  ir           2 of 2 items passed, 382 s
   PASS  lvs          12 of 12 items passed, 545 s
   PASS  drc          3 of 3 items passed, 784 s
   figures: ... power_mw=359.23 period_ns=12.218 setup_slack_ns=1.6681 hold_slack_ns=0.057109 ...
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop was 0.039% (VSS) and 0.033% (VDD), and the bank's power on the bench's workload 359.2 mW.
``make flat-timing`` on the same exports gave FLAT PASS in both modes at ss and ff (setup +0.224 ns, hold +0.463 ns at ss and +0.057 ns at ff, smallest port margins +0.480 ns for setup and +0.106 ns for hold), and ``make check-floorplan`` measured the top's cells at 14.4% of the core outside the macros.
``make signoff``, which rebuilds both levels from a clean checkout, was not run in one piece.


Clock at its cause: runs r8 and r9
----------------------------------

Runs ``r8`` and ``r9`` took the top from synthesis through global routing with the kit's own SRAM views, on the abstract of the rebuilt partition after its clock tree, to find why tree nets ended on met1 and met2.
Each route guide of a clock net was summed by layer, with a tree net (one that drives no register clock pin) kept apart from a leaf net.

Run ``r8`` (the hooks of commit 695b915, ``clk`` in the centred south group) put 38.6% of all clock guides on met1 and 13.5% on met2.
Test sessions of the global router on its clock tree database found three facts.

- With no overflow rounds (``-allow_congestion -congestion_iterations 0``) the router keeps every clock net on met3 to met5 apart from the pin stacks, but leaves 15,876 of overflow, 15,204 of it in cells of zero vertical capacity over the SRAM row (y 0 to 500 um).
  The tree crossed the SRAM row to reach the 815 registers south of it, and the rounds that remove that overflow moved tree nets to met1 (``clknet_4_4_0_clk_regs``, 724 um of met1 guide along the top edge of the row).
- The flow's repair after global routing and the jumper repair keep the layers of the nets that they route again.
- With the timing constraints loaded the router treats a leaf net as a signal net and routes it on met1 and met2 (57% of leaf guides on met1 against 15% without constraints). The clock layer range holds only for tree nets. This is the router's rule, and leaf nets stay on the signal layers.

Run ``r9`` moved ``clk`` under the 60 um gap between ``u_sec`` and ``u_gps_b`` and split the clock at the pin before the tree: a ``buf_16`` at the pin drives the registers south of the top edge of the SRAM row, and one where the gap meets the north channel drives the rest (``flow/scripts/top_cts_pre.tcl``).
The tree builder then makes a tree of its own below each buffer, and no tree net crosses an SRAM.
A ``clkbuf_16`` inserted at the same place was not used, because the builder skips a net that a clock buffer already drives.

.. list-table::
   :header-rows: 1

   * - Global route guides, share by layer
     - r8, all clock nets
     - r9, tree nets
     - r9, leaf nets
   * - li1 (pin stacks)
     - 15.4%
     - 6.0%
     - 20.2%
   * - met1
     - 38.6%
     - 6.2%
     - 57.0%
   * - met2
     - 13.5%
     - 6.1%
     - 12.3%
   * - met3 to met5
     - 32.6%
     - 81.6%
     - 10.6%

The global route still needed 5 extra rounds for signal overflow over the SRAM row, and they no longer moved tree nets.
After its clock tree the partition registers were 0.08 to 0.09 ns before the top registers' mean at ss and 0.01 to 0.02 ns after it at ff, on the flow's estimate, so the ECO stage's root buffer of run ``r2`` is no longer used (``TOP_ECO_ROOT_BUFFER`` 0).

Rebuild from a clean checkout
-----------------------------

``make signoff`` rebuilt both levels in a clean clone, 4 threads for the top.
The top's stages up to its final database were built at commit 7f642a5 on the partition's abstract after its clock tree, while the partition routed, and its ECO stage and the judging at commit 2d35e2a on the partition's final views (no flow input of the top changed between the two).
The top read the kit's own SRAM views throughout.

The clock split at the pin gave 815 loads to the south net and 2,317 to the north net.
The clock tree hook added 262 leaf copies for wide leaves and 18 for crowded branches, and placement repair buffered 57 register outputs across the SRAM row.
Global routing needed 5 extra rounds and ended without overflow.
Jumpers repaired 326 of the 590 antenna violations found after global routing (513 jumpers on 418 nets), and five diode rounds after detailed routing inserted 1,999, 1,092, 421, 204 and 98 diodes.
The route stage took 1 h 58 min.

The ECO stage ran two passes.
The first buffered ``scan_in[17]`` and ``scan_out[18]``, which met a register without a buffer, split six leaves that the SRAM clock pins, joined after the tree, had widened over 150 um (11 buffers), and repaired 17 slew and 1 capacitance miss.
The second repaired 5 more slew misses.
Both passes left 172 pins over the slew limit at ss by their own timing, because the remaining misses are on routed nets of 3.5 to 3.8 mm that resizing cannot mend.

``signoff run signoff/corr_top.toml --record`` on the ECO database:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 127 s
           fail pins: 436 supply pins are on no net of their kind (global_connect ties cells that were added late): sramdrv_u_bds_a_u_sram_addr0_0__last/VGND, ...
   FAIL  electrical   11 of 19 items passed, 176 s
           fail slew/func/ss_100C_1v60: 172 pins over; worst ANTENNA_2076/DIODE 3.767 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_meas_merge/place4221/X 551 fF (at most 495.3)
           fail slew/func/tt_025C_1v80: 38 pins over; worst ANTENNA_2076/DIODE 2.578 ns (at most 1.5)
           fail slew/func/ff_n40C_1v95: 37 pins over; worst ANTENNA_2076/DIODE 1.803 ns (at most 1.5)
   ERROR ir           0 of 1 items passed, 443 s
           error run: the current of sramdrv_u_bds_a_u_sram_addr0_0__last, ... and 106 more cannot be counted, since their supply pins are on no supply net
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1097 s
   figures: ... power_mw=363.97 period_ns=12.218 setup_slack_ns=0.13174 hold_slack_ns=0.064917 ...
   SIGNOFF FAIL corr_top (not signed off): 27 passed; failed: grid, ir, electrical

Setup was +0.132 ns at ss and hold +0.065 ns at ff, the clock pin slew 87.4 ps at tt, and the port register skew 0.318 ns at ss against 0.5 ns.

Causes and fixes.

- Grid and IR. The macro hook marks each ``clkinv_16`` beside an SRAM pin don't-touch, and the power grid script's global connection skips don't-touch cells, so their supply pins stayed open. The power grid script now lifts the mark for its global connection (0 pins open on the floorplan of run ``r9``).
- Electrical. The read controls of the measurement merge (``u_meas_merge/net4211`` and three more) run 3.5 to 3.8 mm on met1 and met2 to 14 to 23 loads, with their antenna diodes, because placement repair judged them by load and buffered them only beside the driver. Placement repair now buffers every wire longer than 800 um (260 long wires, 306 buffers, on the placement of run ``r9``).
- The SRAM address and mask pins, driven by their inverter pairs, reached 0.043 to 0.066 ns at ss, 109 of them over the kit's 0.04 ns, against 1 pin over at tt (worst 0.0402 ns) and none at ff (worst 0.0303 ns) in ``make top-report``. They are part of the 172 pins at ss. Their setup slack is at least +4.160 ns and their hold slack at least +0.313 ns at the three corners.

Flat timing of this build (``make flat-timing`` on the exports of both sign-off runs) met every port budget of all four instances in both modes at ss and ff, with setup +0.132 ns at ss and hold +0.066 ns at ff, but put the partition registers +0.132 to +0.214 ns after the top registers' mean at ss (three instances over 0.15 ns) and +0.017 to +0.057 ns at ff.
The tree was balanced against the partition's abstract after its clock tree, whose insertion delay is shorter than the routed partition's, and the root buffer of the ECO stage was off on the strength of the estimate after the clock tree.
The ECO stage now puts a ``clkbuf_16`` ahead of the north register tree and of the south tree, which leaves the partitions where they are and moved the top's registers about 0.25 ns later at ss and 0.07 ns at ff in run ``r2``.

These three script fixes came after this build and have not been in a built database.

The wiring report of the ECO database (``make top-report``):

.. code-block:: text

   Clock wiring by layer, 104 tree nets
     met1        2494 um    6.0%
     met2        3605 um    8.6%
     met3       28251 um   67.6%
     met4        5823 um   13.9%
     met5        1607 um    3.8%
     tree nets with more than 30 um on met1 and met2: 55
   Clock wiring by layer, 471 leaf nets
     met1       39326 um   77.4%
     met2        8061 um   15.9%
   Longest signal nets
     u_meas_merge/net4211   3764 um   14 loads  met1 1367 met2 2239 met3 159  from u_meas_merge/place4212 (sky130_fd_sc_hd__buf_8)
     u_meas_merge/net4220   3463 um   23 loads  met1 1218 met2 2180 met3 64   from u_meas_merge/place4221 (sky130_fd_sc_hd__buf_6)
   Antenna diodes: 4199

The tree nets left the global router on met3 to met5, apart from the pin stacks, and 55 of 104 came back from detailed routing with more than 30 um on met1 and met2, against 34 of the earlier final database.
The longest register-to-SRAM-row crossing of the earlier database (443 um from a north channel register across ``u_gps_a``) has a ``buf_8`` beside its register, and no register output crosses the row without one (0 found by the ECO stage).

The wiring report fails on a database whose nets are not routed: on the global route database of run ``r9`` it stopped with ``FAIL wiring_report: 9752 nets are not routed`` (exit 1).
The SRAM pin report of ``make top-report`` was not run on a bad input.

Run r10: probe cells from the long-wire repair
----------------------------------------------

Run ``r10`` rebuilt the top from its floorplan at commit 9c1f7c5 with the fixes of the clean-checkout build: supply connection of the don't-touch SRAM drivers, the long-wire repair at placement, the ECO root buffer, and a new driver chain at each SRAM address and mask pin (``buf_8``, ``clkinv_16``, ``clkinv_16``).
The partition's stages were kept from the clean-checkout build, whose inputs had not changed.

The floorplan connected every supply pin of the 327 driver cells (0 open, read from the floorplan database).
Placement repair found 259 long wires and inserted 294 buffers.
Global routing ended without overflow, and jumpers repaired 527 antenna violations on 432 nets.

Detailed routing did not converge.
From the 35th iteration on it stayed between 26 and 31 violations, all shorts and spacing on met5:

.. code-block:: text

   Viol/Layer        met5
   Metal Spacing        8
   Short               23

   violation type: Short
           srcs: net:VDD net:net5927
           bbox = (2442.2600, 63.6800) - (2443.8600, 64.6000) on Layer met5

Each short lies on a horizontal met5 strap, at the output pin of a ``sky130_fd_sc_hd__probe_p_8`` or ``probec_p_8`` cell (``wire5931`` drives ``net5927`` from (2439.38, 65.28) um).
The long-wire repair had chosen 19 ``probe_p_8`` and 4 ``probec_p_8`` cells, whose outputs are met5 shapes.
They are on the platform's dont-use list, but the flow's detailed placement stage sets no dont-use list, and the repair ran in that stage's hook.
The run was stopped in detailed routing.

The placement repair hook now sets the platform's dont-use list first, and the floorplan rules fail on any cell of that list in either level (on this run's placement: 23 cells).
A test session of the global router showed that the layer of the jumpers was not the cause: with jumpers held to met4, the global route still had met5 guides at the same pins.

Run r11: the top rebuilt from placement
---------------------------------------

Run ``r11`` is ``make signoff`` at commit efaa041 and later, in the checkout and build folder of the clean-checkout build.
Stamps were written for the stages whose inputs had not changed since they were built (the partition's stages at fc44780, its ECO stage and abstracts, and the top's synthesis and floorplan of run ``r10``), so that only the top from placement on was built again.

Placement repair found 259 long wires and inserted 294 buffers, now all ``buf_2`` to ``buf_16`` and no probe cell.
The clock split at the pin gave 729 loads to the south net and 2,403 to the north net, and the clock tree hook added 277 leaf copies for wide leaves and 19 for crowded branches.
Global routing ended without overflow after 6 extra rounds, and jumpers repaired 336 of the 571 antenna violations (485 jumpers on 401 nets).
Detailed routing reached 0 violations in its first pass (29 minutes), and the five diode rounds after it inserted 1,418, 631, 264, 152 and 71 diodes, each followed by a detailed route that ended at 0 violations.
The route stage took 2 h 23 min on 7 threads, the first part beside runs of the other checkout.

Timed on the routed database with the flow's own extraction at ss (a session of its own, not sign-off), no pin was over its slew or capacitance limit, setup was +1.741 ns and hold +0.372 ns.
The SRAM address and mask pins reached at most 0.0394 ns against 0.04 ns.
The last ``clkinv_16`` of each chain gives 0.029 ns at its own output, from a 0.06 ns input, and the wire up to the macro pin adds the rest, so the margin rests on the wire into the pin.

The ECO stage ran its two passes on the routed database.
The first buffered ``scan_out[18]``, put a ``clkbuf_16`` ahead of each register tree (``clkroot_eco6391`` before ``clkbuf_regs_0_core`` and ``clkroot_eco6392`` before ``clk_south6140``), split four leaves that the SRAM clock pins had widened over 150 um (13 buffers) and one crowded branch, and repaired 4 slew misses and 5 hold endpoints.
The second moved three registers off a branch net and repaired 4 hold endpoints.
Each pass ended its antenna rounds at the flow's count of five, and the second left one violation.

``signoff run signoff/corr_top.toml --record`` in ``make signoff``:

.. code-block:: text

   FAIL  grid         7 of 8 items passed, 87 s
           fail pending/*: nothing fails under the pending row corr_top:grid: remove the row
   FAIL  antenna      0 of 1 items passed, 88 s
           fail nets: 1 nets break an antenna rule: u_cfg_router/net4793 on met3 at u_cfg_router/part_cfg_data[102]$_DFFE_PP_/D (ratio 4914.82, at most 4695.20)
   FAIL  electrical   19 of 20 items passed, 128 s
           fail pending/*: nothing fails under the pending row corr_top:electrical: remove the row
   FAIL  ir           2 of 3 items passed, 382 s
           fail pending/*: nothing fails under the pending row corr_top:ir: remove the row
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 892 s
   figures: ... power_mw=364.12 setup_slack_ns=1.5007 hold_slack_ns=0.058785 ... ir_drop_pct=0.0387 clock_slew_ps=95.9 port_skew_ns=0.480
   SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: grid, antenna, ir, electrical

The supplies, the IR drop (0.0387%) and every slew and capacitance limit now pass, and those three checks fail only on their stale pending rows, which are removed.
The antenna failure is real: the ECO stage's fifth diode round rerouted ``u_cfg_router/net4793`` and left it 4.7% over its met3 ratio, and OpenROAD's own check reports the same net.
The ECO stage now runs up to ten rounds and stops on any violation left, which has not yet been in a built database.
The partition, judged in the same ``make signoff``, gave SIGNOFF PASS with 29 checks (setup +0.179 ns, hold +0.075 ns).
The floorplan rules (21 passed, no dont-use cell in either level), the scan shift simulation of both final netlists (20 chains, 37,396 flops), and the reset and latency simulations passed.

``make top-report`` on the ECO database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean-checkout build
     - Run ``r11``
   * - SRAM address and mask pins at ss, worst
     - 0.066 ns, 109 over 0.04 ns
     - 0.0397 ns, none over
   * - the same at tt and ff
     - 0.0402 ns (1 over) and 0.0303 ns
     - 0.0261 ns and 0.0200 ns
   * - Longest signal net
     - 3,764 um (``u_meas_merge/net4211``)
     - 1,763 um (``net70``, 33 loads, from a ``buf_16``)
   * - Antenna diodes
     - 4,199
     - 2,633
   * - Tree nets on met1 and met2
     - 6.0% and 8.6%, 55 of 104 nets over 30 um
     - 8.5% and 10.3%, 50 of 104 nets over 30 um
   * - Top setup at ss, hold at ff (sign-off)
     - +0.132 ns, +0.065 ns
     - +1.501 ns, +0.059 ns

Flat timing of this build (``make flat-timing`` on the exports of both sign-off runs) met every port budget of all four instances in both modes at ss and ff, with the smallest margins +0.522 ns setup (feedthrough in of ``u_part0``) and +0.172 ns hold (secondary request of ``u_part1``).
It failed the clock arrival target at ss: the partition registers lie -0.105, -0.177, -0.183 and -0.185 ns from the top registers' mean (``u_part0`` to ``u_part3``), against 0.15 ns, and -0.050 to -0.083 ns at ff.
The ECO stage's root buffers delay the top's registers by about 0.32 ns at ss, where the partitions needed about 0.16, so the trim overshoots.

Run r12: make signoff from an empty build folder
------------------------------------------------

Run ``r12`` is ``make signoff`` in a fresh clone of commit 7771d7f with an empty build folder, started at 10:38 on 15 cores.
It rebuilt both levels from synthesis.
Every stage came out as in run ``r11``: the partition's abstract after its clock tree was the same file, and the partition's and the top's routed DEF files were the same apart from their headers.
So the stages that run ``r11`` had kept by stamps written by hand are the ones that the sources build.
The partition's route took 1 h 41 min on 8 threads and the top's 2 h 52 min on 7 threads, side by side (global route 485 jumpers on 401 nets, then diode rounds of 1,418, 631, 264, 152 and 71 diodes, as in run ``r11``).

After 3 h 18 min the run stopped in the partition's ECO stage.
Its last step asks the flow for the final report and the GDS in one call, and under the ``-j2`` of ``make signoff`` the flow ran both side by side, so the GDS step found no DEF:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../corr_part/results/sky130hd/corr_part/eco//6_final.def (errno=2) in Layout.read
   make[4]: *** [/opt/orfs/flow/Makefile:694: do-gds] Error 2

Every call of the flow now runs its goals one at a time (``-j1``, commit 8297237).
The same checkout, pulled to that commit, resumed ``make signoff`` at 13:57 over the same build folder.
The stamps kept every stage of both levels up to the routed databases, and the partition's ECO stage ran again, because its stamp covers the file that was changed.
Its result and the partition's hand-off views (LEF, Liberty and SDC) were the same as those of the clean-checkout build.

The top's ECO stage now chooses the cell ahead of the two register tree roots by timing.
Two sessions, one at ss and one at ff, time the routed top with its own extraction and each choice of cell.
For each partition they add the arrival at its ``clk`` pin to the mean arrival of its registers behind the pin, which a session on the final partition measures with the kit's extraction for each pin slew (2.546 to 2.790 ns at ss and 0.952 to 1.008 ns at ff for 0.025 to 0.6 ns of slew).
With a ``clkbuf_16`` at the roots of the same routed top, the method gives -0.068 to -0.165 ns, where flat timing of run ``r11``'s ECO database, which has that buffer, gave -0.105 to -0.185 ns, so it places the partitions 0.02 to 0.04 ns later than flat timing does.

.. code-block:: text

   top_eco: trim none             worst partition offset 0.113 ns (0.1126 0.0411 0.0184 0.0163 0.0471 0.0147 0.0083 0.0076)
   top_eco: trim clkbuf_8         worst partition offset 0.164 ns (-0.0681 -0.1396 -0.1623 -0.1644 -0.0186 -0.0510 -0.0574 -0.0581)
   top_eco: trim clkbuf_16        worst partition offset 0.165 ns (-0.0684 -0.1399 -0.1625 -0.1646 -0.0219 -0.0544 -0.0608 -0.0615)
   top_eco: trim clkdlybuf4s15_2  worst partition offset 0.357 ns (-0.2604 -0.3318 -0.3545 -0.3566 -0.0844 -0.1169 -0.1232 -0.1239)
   top_eco: trim none, worst partition offset 0.113 ns

The values are ``u_part0`` to ``u_part3`` at ss, then at ff.
Every buffer overshoots on this tree, so the stage inserted none.

The top's ECO stage then did not converge on antennas.
Its first pass left 11, 6, 3 and 3 violations after successive diode rounds (49, 12, 23 and 13 diodes), and each round's detailed route took up to 14 minutes, so ten rounds in each of two passes would have taken about four and a half hours.
The run was stopped at 15:21 in the fourth round.
The diodes of the flow's repair bring a net just inside its ratio, and the next round's detours and moved cells push such nets over again.
A first change added diodes until a net was 20% inside its ratio (``repair_antennas -ratio_margin 20``, commit 5c54983).
Since that changes the ECO script of both levels, ``make signoff`` resumed at 15:21 with the partition's ECO stage, and there it made things worse: its first round inserted 782 diodes for 12 violations, because the margin takes in every net near its ratio, and the moved cells left 21 violations.
It was stopped at 15:54 and the margin was taken out (commit aa0520b).
The rounds now go on to twice the flow's count only while each round lowers the count of violations, and a violation left goes to the stage's report and to sign-off's antenna check, where before it stopped the build.
``make signoff`` resumed again at 15:55 with the partition's ECO stage.
It had not reached the top's ECO stage when this record was written, so no sign-off run, flat timing or report of run ``r12`` exists yet, and the top's antenna repair in the ECO stage is still without a fix that converges.

Antenna repair at the ECO stage's global route
----------------------------------------------

The ECO stage now repairs the antennas of the nets that it reroutes at its incremental global route, before its one detailed route, through a hook of the top (flow/scripts/top_eco_antennas.tcl; commits 7e37b1c, f117ab0 and a610e63).
The diodes and jumpers placed there are routed by that detailed route with everything else, so the rounds after detailed routing are left only what the detailed route adds.
The partition's ECO stage has no such hook: it ended with 0 violations after one round in run ``r12``.

Trials, each in a session of its own:

* On run ``r11``'s final top, with the wires of ``u_cfg_router/net4793`` removed and the net routed again by the incremental global route, ``repair_antennas -jumper_only`` found the violation and inserted no jumper.
  With diodes allowed (three iterations) it inserted 2 diodes, then 1 jumper, and after detailed routing ``check_antennas`` found 0 violations on the whole top.
* The top's ECO first pass on run ``r12``'s routed top, with the repair after the incremental global route: the legalizer of the repair's later iterations took in about 11,300 cells, and detailed routing stopped with ``DRT-1231`` (no access point on ``clkleaf_eco_12/X``).
  With every placed cell locked during the repair it stopped the same way, and with diodes alone as well.
  The repair had left a wire made from the global route on 42 of the 43 unrouted nets, and detailed routing took ``clkleaf_eco_12_net`` for a routed net.
* With those wires removed again after the repair, the first pass ran to its end in 5 minutes (17:36 to 17:41), where in run ``r12`` each diode round after detailed routing had taken up to 14 minutes:

.. code-block:: text

   [INFO GRT-0012] Found 9 antenna violations.
   [INFO GRT-0015] Inserted 47 diodes.
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   [INFO GRT-0015] Inserted 12 diodes.
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   ECO: antenna repair at global routing done, 11239 cells held in place, wires of 42 of 43 unrouted nets removed again
   ECO: antenna round 1, 3 violations before and 1 after
   ECO: antenna round 2, 1 violations before and 0 after
   ECO: 2 antenna rounds, 0 violations left

48 of the 67 diodes placed at the global route went on four read control nets of the measurement merge (``u_meas_merge/net4021`` to ``net4023`` and ``net4028``), the longest nets of the top.

The second pass of the same trial (17:43 to 17:51) found 0 violations at the global route and 1 after detailed routing: the detailed route had taken ``u_meas_merge/net4061``, a net of 340 um from ``u_meas_merge/place4062`` to a ``mux4_2`` input that runs on met1 to met3 in the routed top, 257 um onto met5, 35% over the met5 side-area ratio (3976.45 against 2952.08).
The flow's diode round after detailed routing placed one diode and left the violation, and the round stopped.
On the trial's final database, routing that net again from the global route with the same repair there placed 11 diodes on it, and after detailed routing the top had 0 antenna violations:

.. code-block:: text

   ECO: routing 1 nets again from the global route: u_meas_merge/net4061
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   ECO: antenna round 1, 1 violations before and 0 after

Routing again from the global route in place of the flow's diodes (commit 59fbde1) did not hold in the next trial of the first pass: the three nets left after the first detailed route (``net5727``, ``net5896``, ``net6387``) showed no violation on their global routes, and detailed routing left two of them over the ratio again, as met2 and met3 stubs at ``u_part3/tbl_gps_rdata[8]`` and at a buffer input with no diode below them (2 left after 2 rounds), where the flow's diodes had cleared them.
Its first call also stopped once, because the incremental global route of a round had no congestion report file to write its markers to (``ODB-0269``).
So the top's antenna hook now holds the whole repair (commits 3c62481, 0230fd4 and 6c11ef0), and the partition's ECO stage is left as it was:

* ``eco_antenna_repair``, after the incremental global route of the rerouted nets: diodes and jumpers from the global routes, every placed cell locked, and the wires that the repair leaves on unrouted nets removed again.
* ``eco_antenna_round``, after detailed routing, in steps up to the flow's count (5) until no violation is left: the flow's diodes after detailed routing, and where they do not lower the count, each net that still breaks a rule routed again from the global route and repaired there.

How the round came to that, on the trial's second pass (each from the same first-pass database):

* Round of one step (commit 0230fd4): the diodes left ``u_meas_merge/net4061``, the reroute cleared it, and its detailed route left a met3 stub over its ratio on another net (``net4729`` at ``output246/A``); 1 violation before and 1 after, and the stage stopped there.
* Steps that stop when one raises the count (commit 6c11ef0): the second step's diodes raised 1 violation to 3 (``scan_in[18]``, a met1 stub with no diode, and ``net4734`` and ``net4713``, 7% and 2% over their met4 ratio at the inputs of output buffers), and the stage stopped with 3.
* On that database, in a session of its own, one more step of the flow's diodes left 0 violations; a reroute from the global route instead left 1.

So the steps now go on after a step that raises the count (commit ef6f3ec).
