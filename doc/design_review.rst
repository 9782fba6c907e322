Perlis-CORR design review
=========================

The architecture was reviewed before design work by working concrete cases through it, and every fault that could be shown was fixed in Perlis-CORR specification.
R1 to R12 come from that review and R13 to R15 from a second reading of the architecture.
R16 to R21 are faults of the flow found at sign-off or in its runs, each fixed in the scripts that build the layout.
No fix eases a requirement.

A row stays open until the test or run that covers it exists and passes.
The last two columns name that test or run and its result at commit da217df or later, as listed in runs/ and in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 19 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - Serious
     - The budgets named no clock reference. Counted from the die pin, the feedthrough output of ``u_part3`` sees 4.9 ns outside, about 0.6 ns of wire and about 0.9 ns of clock route to its ``clk`` pin, 6.4 ns against a 6.0 ns budget.
     - Every budget counts from the mean clock arrival at the registers of its own level. The top's tree places partition registers within 0.15 ns of the top's mean at both corners.
     - ``make flat-timing`` on both routed levels after their ECO stages: partition registers +0.092 to +0.118 ns from the top registers' mean at ss and +0.001 to +0.014 ns at ff, and every port group of all four instances within its budget (runs/rebudget.rst, runs/top_route.rst)
     - Closed
   * - R2
     - Serious
     - Each pair of first budgets used the whole cycle. Two neighbours at 5.848 ns inside took 11.696 of 11.848 ns, leaving 0.15 ns for the channel, skew between levels and 0.18 ns of OCV. Hold had minimums of 0 ns on both sides.
     - Feedthrough 6.2 ns each side (5.65 ns inside). South ports 7.0 ns in the partition, with the top's own side held to 6.7 ns. Minimum delays of -0.2 ns on every input and output.
     - ``make flat-timing``: setup at ss +0.224 ns and hold +0.463 ns at ss and +0.057 ns at ff in both modes, smallest port margins +0.480 ns for setup and +0.106 ns for hold. The rebudget record holds the single change and the flat figures before and after it
     - Closed
   * - R3
     - Serious
     - Copy B was a translated copy of copy A. ``u_part0`` read every table from a south-facing port 0 and ``u_part3`` from none, and the route from ``u_bds_b`` port 0 to ``u_part2`` was 1.6 to 1.95 mm, longer than the south budget allows.
     - Copy B is placed MY and its ports serve the mirrored partitions (port 0 ``u_part3``, port 1 ``u_part2``). All four table contexts are timed.
     - ``make check-floorplan`` with the routed top (order and MY orientation pass), and ``make flat-timing`` with every table port of all four instances within its budget
     - Closed
   * - R4
     - Serious
     - The SRAM Liberty view is typical only. Typical plus 10% does not model ss at 1.60 V and 100 C, where sky130hd cells are 1.7 to 2 times slower, on the half-cycle read data path.
     - At ss the SRAM arcs are derated by the cells' ss to tt ratio (about 2) and the results are marked as estimates. The half cycle still leaves about 4 ns. A capture one edge later is the fallback.
     - ``make flat-timing``: every SRAM read data path at ss with the 2.2 late derate, at least +3.91 ns of setup slack to the top's read data register and +4.75 ns on to the partition's word register, marked as estimates
     - Closed
   * - R5
     - Serious
     - The channel clock gate followed only the channel enable, which resets to 0, while the channel flops reset synchronously, so gated flops kept X through reset. A channel disabled between a table request and its response never took the response and stayed pending.
     - The gate is open during reset and while a table read or a record of the channel is pending. A channel starts at the first epoch tick after its streams hold their first words.
     - ``make reset-sim`` (every channel disabled, no control output unknown for 400 cycles, passes) and ``+test=disable`` (passes)
     - Closed
   * - R6
     - Serious
     - The BeiDou index jumps 14 places at each code period. For p of 1 to 11 it goes from word 319 to word 0, but a stream that prefetched the next word in order held word 320. The t + w stream fails in the same way when (p + w) mod 10,243 is 1 to 11.
     - The next word follows the index sequence through the wrap and the restart, from a start index set by configuration. Configuration also sets the starting overlay and secondary bit.
     - ``+test=beidou_wrap`` and ``+test=tables`` (pass). Only GPS chips are typed in from the signal documents (signoff/pending, bds_icd_chips)
     - Open
   * - R7
     - Serious
     - The feedthrough stage was reset with the correlator, but the snapshot bus has no ready. A reset during a snapshot lost up to four beats in flight and every beat during the reset, and the sender could not tell.
     - The feedthrough stage has no reset and passes beats during the correlator's reset.
     - Every run checks every snapshot beat at the east port, also across the resets of ``+test=reset`` and ``+test=reset_min`` (pass)
     - Closed
   * - R8
     - Serious
     - Packets had no framing across a reset. A BeiDou table load cut after word 100 resumed at word 101, which the router decoded as a header and used to write arbitrary registers. A cut measurement packet made the sink read the next header as data.
     - ``cfg_first`` and ``meas_first`` mark header words. After reset the router drops words until it sees a header, and a packet cut by reset is dropped whole.
     - ``+test=reset`` with a reset in a configuration packet and a measurement packet, and ``+test=reset_min`` with a header accepted in the first cycle after each reset (pass)
     - Closed
   * - R9
     - Minor
     - A die of 3,450 x 1,250 um left 11 um beside the outer SRAMs, whose ports need registers there, and was shorter than the 446.5 um secondary table with its channels.
     - The die is about 3,650 x 1,300 um, replaced by the first synthesis.
     - ``make check-floorplan`` with the routed top, die 4,232.92 um x 1,648.32 um from the measured partition (runs/top_place.rst)
     - Closed
   * - R10
     - Minor
     - The 3-bit last word lets a stream request word 0 only on leaving word 319, shortly before the early tap needs it. With five channels, 20 streams can queue for about 100 cycles.
     - The specification derives the highest code rate with five channels and the short last word, and the bench stays at or below it. Superseded in its figure by R14.
     - ``make rate-sim``: a partition with five channels beside the top's BeiDou table arbiter and the kit's SRAM models at a CODE_FREQ of 2^26. All 20 streams of the port request at the same carry, and the one-chip word of R14, which is shorter than the 3-bit word, is served last (passes, margin 26 cycles with every read on the fourth edge and 6 with every read on the fifth). ``make rate-sim-case`` fails at 58 samples a chip (in CI)
     - Closed
   * - R11
     - Minor
     - With ``meas_ready`` held low, credits ran out inside a record and the next dump overwrote the dump record being sent, mixing two dumps in one packet.
     - A dump that finds the dump record unsent is not copied. It is counted and the count goes out in the next dump packet.
     - ``+test=backpressure`` with ``meas_ready`` low across two dumps (passes)
     - Closed
   * - R12
     - Minor
     - The partition's ``rst_n`` input had no budget, so the CI flow would fail it as an unconstrained endpoint.
     - ``rst_n`` takes the budget of the samples.
     - ``make ci``, flow checks after global placement with no unconstrained endpoint in either mode (pass)
     - Closed
   * - R13
     - Serious
     - The secondary index was given a jump of 1,807 at each restart. Bit 1,799 reads s + 1,799 and bit 0 must read s again, so a step of 1,807 lands on s - 1 and slips the BeiDou pilot's secondary code by one bit at every restart.
     - The step is 1,808 (3,607 - 1,799). The chips on both sides of each restart are checked against (j + p - 1) mod 3,607 as j returns to 0.
     - ``+test=beidou_wrap`` with a secondary restart at bit 1,799, checked against the code definition (passes)
     - Closed
   * - R14
     - Serious
     - The prefetch bound assumed the 3-bit last word was the shortest. Truncation can leave one bit of it in use (p = 10,000 and w = 243 restart the second pilot stream at index 10,242), which gives a deadline of 1.75 chips, less than the 3-bit bound, so the code rate allowed by R10 makes a stream late.
     - The highest code rate is a CODE_FREQ of 2^26 (112 cycles of deadline against 106 of service with five channels), and the bench never runs above it.
     - ``make rate-sim`` with five channels at 2^26 and the one-chip stream in each channel in turn. Each case runs with every read on the fourth edge and again on the fifth, with the request spacing at the port checked (4 and 5 cycles). With p = 10,000 and w = 243 the stream is served 19th of 20 (margin 30 and 11 cycles), and a stream that restarts at index 10,242 is served 20th, with its chip ready 107 cycles after its word change on the fifth edge and needed at 113 (margin 6). No word is late and every chip and packet equals the reference model (passes). ``make rate-sim-case`` fails at 58 samples a chip, with every chip needed 7 cycles earlier, and with reads one edge later than the run expects (in CI)
     - Closed
   * - R15
     - Serious
     - Phase records had no rule for a blocked ``meas_`` port and carried no epoch number. With ``meas_ready`` low across two ticks, a new phase record could overwrite one being sent, and a receiver could not tell which epoch a phase belonged to after a loss.
     - At the tick the epoch number and both phases are captured together. If the previous phase record is unsent, the old one is kept, the new one is dropped and the drop count goes out in the next phase packet.
     - ``+test=backpressure`` with ``meas_ready`` low across the ticks k - 1 to k + 1, checked exactly (passes)
     - Closed
   * - R16
     - Serious
     - The kit's SRAM Liberty limits the transition at ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, which no buffer meets. The top was signed off on edited copies of the SRAM views without that limit. Timed on the kit's own view, 92 of the 109 pins of the earlier ECO database were over it, the worst at 0.528 ns.
     - The top is judged on the kit's own views. The macro hook places a ``buf_8``, a ``clkinv_16`` and a ``clkinv_16`` on free sites beside every such pin, so the polarity is kept and the last stage gets a sharp edge whatever edge the request wire brings. An ``inv_8`` first stage passed on the 0.75 ns edges of the long request wires. All three are placed before global placement and the two inverters are kept from repair.
     - ``make top-report``, slew at every such pin at ss, tt and ff on the final database of run ``r11``: at most 0.0397 ns at ss, 0.0261 ns at tt and 0.0200 ns at ff, none over 0.04 ns, setup at least +4.703 ns and hold at least +0.239 ns at those pins (runs/top_route.rst). The clean-checkout build with the ``inv_8`` first stage had 0.043 to 0.066 ns at ss. ``make top-report-case`` fails on a limit of 0.02 ns
     - Closed
   * - R17
     - Serious
     - The top's clock tree crossed the SRAM row, where the global router has no capacity, and the router's overflow rounds moved tree nets onto met1 and met2 (2.4 mm to the ``clk`` pin of ``u_part0`` in run r3). A leaf of eight registers spread over 640 um of the south channel and missed the clock slew limit.
     - ``clk`` is placed under the gap east of ``u_sec`` and split at the pin into a south and a north net, so no tree net crosses an SRAM. Every partition ``clk`` pin has a ``clkbuf_16`` beside it, the tree builder clusters at most 16 sinks within 50 um, and the clock tree hook splits any leaf wider than 150 um.
     - Global route of run r9: tree nets on met3 to met5 apart from the pin stacks. Final database of run ``r12`` at commit 457d1ae (``make top-report``): tree nets 7.7% on met1 and 10.2% on met2, 52 of 104 with more than 30 um there after detailed routing (signoff/pending, top_clock_layers), leaf nets 78.5% on met1 by the router's rule for leaf nets, clock pin slew 95.9 ps at tt (signoff clocks). The ECO stage times each cell choice for the tree roots at ss and ff, with the final partition's register arrival behind its pin, and takes the best: on run ``r12`` it chose no cell, predicting +0.016 to +0.113 ns at ss, and flat timing put the partition registers +0.015 to +0.102 ns from the top registers' mean at ss and -0.008 to +0.028 ns at ff, within 0.15 ns (FLAT PASS). Run ``r11``'s fixed ``clkbuf_16`` there had given -0.105 to -0.185 ns
     - Open
   * - R18
     - Minor
     - About 4,100 antenna diodes at the top and 1,666 in the partition loaded their nets, and the diode repair during global routing rerouted clock nets off their layers. The ECO stage's diode rounds after detailed routing did not converge at the top (run ``r11`` left one net 4.7% over its met3 ratio, run ``r12``'s first attempt stayed at three violations), because each round's detailed route pushed other nets over.
     - Antennas are repaired by layer jumpers after global routing and by diodes after detailed routing. The top's ECO stage repairs its rerouted nets at the incremental global route (diodes and jumpers, every placed cell locked), and after detailed routing in steps: the flow's diodes, and for nets that they do not clear, a new route from the global route with the same repair (flow/scripts/top_eco_antennas.tcl).
     - Partition (clean-checkout build): 92 jumpers on 82 nets and 1,609 diodes. Top, run ``r12`` at commit 457d1ae: 485 jumpers on 401 nets and 2,536 diodes in the routed database, and 2 jumpers and 82 diodes from the ECO stage (2,618 in the final database); both ECO passes ended with 0 violations (runs/top_route.rst), and sign-off's antenna check passed
     - Closed
   * - R19
     - Minor
     - A register in the north channel drove a repeater 443 um away in the south channel across ``u_gps_a``, where no repeater can stand, and missed its slew and capacitance limits.
     - Placement repair puts a ``buf_8`` beside every register whose output has a load more than 300 um away across the SRAM row, so the long wire is driven by a strong buffer.
     - Final build: 57 register outputs buffered at placement and none left by the ECO stage, so no register drives across the SRAM row without a ``buf_8`` beside it (runs/top_route.rst). The longest nets are now the measurement merge's read controls, open under corr_top:electrical
     - Closed
   * - R20
     - Serious
     - The long-wire repair at the top's placement ran in the detailed placement stage, which sets no dont-use list, and chose 23 probe cells (``probe_p_8``, ``probec_p_8``). Their outputs are met5 shapes, which shorted to the met5 straps, and detailed routing of run ``r10`` stayed at 26 to 31 violations.
     - The placement repair hook sets the platform's dont-use list before it repairs. The floorplan rules fail on any cell of that list in the partition or the top.
     - ``make check-floorplan``: fails on the placement of run ``r10`` (23 cells) and on tests/cases/dont_use_cell.tcl, passes on the partition's final database. Run ``r11`` placement: no probe cell (runs/top_route.rst)
     - Closed
   * - R21
     - Minor
     - Stages were rebuilt only when their database was missing, and the ECO stages by the dates of their scripts. A changed hook left a stale database in a kept build folder, and a new checkout over a kept build folder redid the partition's ECO stage because every checked-out file was newer.
     - Each stage of both levels, the partition's two abstracts and both ECO stages keep a stamp with the checksums of their scripts and settings (scripts/stamps.mk), and are rebuilt when the stamp changes or the stage before them was rebuilt.
     - A stand-in flow that only writes each stage's database: no stage on a second run or after every script was touched, the top from placement after an edit of its placement hook, the partition from floorplan and the top from synthesis after an edit of the partition's grid script, and each stage of the CI sequence once. CI passes with it (commit 4fc0ef4)
     - Closed
   * - R22
     - Minor
     - ``make signoff`` builds the two levels side by side with ``-j2``, and the flow calls inherited its job slots. The partition's ECO stage asks the flow for its final report and GDS in one call, the two ran side by side, and the GDS step stopped on a missing DEF after 3 h 18 min of run ``r12``.
     - Every call of the flow runs its goals one at a time (``-j1``), while the two levels still run side by side.
     - Run ``r12`` resumed at commit 8297237: the partition's ECO stage wrote its report before its GDS and ended (``make[4]: warning: -j1 forced in submake``)
     - Closed
   * - R23
     - Serious
     - The ECO stage's crowded-branch split halves a branch's loads along its longer side only. In run ``r12`` it gave ``clkbranch_eco_1``, at the south edge, a leaf buffer of the north channel 450 um away across ``u_gps_b`` and eleven leaves over 917 um of the south edge (0.457 pF, 1.59 ns at ss), and the port register ``u_gps_b_port0/response_data[0]`` was clocked 0.666 ns after the port registers' mean, against 0.5 ns (signoff clocks, port_skew). With the fixed ``clkbuf_16`` at the tree roots of run ``r11`` it had passed at 0.480 ns.
     - The branches that the split makes are split again by the side of the SRAM row, a group longer than 600 um is halved, and each group but the nearest gets a copy of the branch buffer from the parent net.
     - Run ``r12`` at commit 457d1ae: ``clkbranch_eco_1_net`` split into groups of 1, 5 and 6 loads (2 copies), port skew 0.445 ns at ss, signoff clocks passes (runs/top_route.rst)
     - Closed
   * - R24
     - Minor
     - ``make signoff`` ran the two sign-off runs side by side. The top's ``lvs`` and ``levels`` checks need a passing run of the partition on the same GDS, and in run ``r12`` they found the partition's folder emptied by its own run and failed.
     - The partition's run comes first, beside the floorplan rules and the reset and latency simulations, and the top's run after it, beside the scan shift simulation.
     - Run ``r12`` at commit 457d1ae: the partition's run passed first, and the top's ``lvs`` and ``levels`` checks passed (runs/top_route.rst)
     - Closed
