Rebuild for the channel and table port mends
============================================

Two faults of the partition RTL and three checks weaker than the documents were mended, and both levels were laid out again in run ``r13``.

Faults of the RTL
-----------------

A stop that met an epoch tick left the tick's phase record half captured.
The record builder takes the record over three cycles as the tick sample passes stages A, B and C of the channel pipeline.
A capture started in the cycle of a stop, which clears the later stages, so stage C took the chip index and the carrier high half of the sample before the tick.
When the capture had started before the stop, the channel clock gate closed behind it, and the capture finished at the channel's next register write with that cycle's epoch.
No capture now starts in the cycle of a stop, and the gate stays open while a capture or a frequency write held for the next dump is in flight (commit a513cce).
A search for the same cause found a third case: a CODE_FREQ write in a channel's start cycle, taken as a write to a stopped channel, gave the first sample the old low half of the step and the new high half (commit bdd6f05).

The table requester launched its next request from the registered response flag, one edge after the word was captured, so requests left every 5 cycles, and every 6 with contention, against the 4 and 5 of the specification's service time.
It now launches on the response pin and keeps the owner of the returning word apart from the owner of the new request (commit a513cce).

The stop simulation (``make stop-sim``) and the rate simulation's fifth-edge runs (``make rate-sim``) were written for these faults and fail on the RTL before a513cce:

.. code-block:: text

   ERROR stop: corr_top: channel 3, stop at epoch 6: phase packet word 1 (epoch and n) is 00b008e9, expected 006008e9
   ERROR stop: corr_top: channel 9, stop at epoch 9: phase packet word 3 (c) is 9939c7b8, expected 0b52c7b8, low half of sample T, high half of sample T-1
   ERROR rate: cycle 879, tbl_bds_ requests 6 cycles apart with streams waiting, expected 5
   ERROR rate: cycle 73753, dump packet header 124a0000 of channel 4 carries the late flag

The bench's reference model was also brought to the interface's stop and frequency rules, and its ``disable`` run lands a stop and both frequency writes on each side of an interval's end (commit d3c3a7f).

Checks made stronger
--------------------

* Static IR drop at the top. The grid wrote every met5 strap as a supply pin along its whole length, so the sign-off IR analysis fed each strap along its length and could not fail. The pins are now the last 1.6 um of each strap at the west and east die edges (``top_pdn_pins.tcl``, commit b670bb8).
* ``scan_en``. Both shift SDCs held it at 1, so its change before the capture edge was never timed. The shift mode now gives it the scan ports' budget, the sign-off port budgets and flat timing include it (commit b7d7a38), and the ECO stage of both levels repairs hold in the shift mode, which the flow does not time (commit 844ad74; on the CI partition after its clock tree, hold went from -0.110 ns to +0.148 ns at ff with one buffer).
* CI now runs the floorplan rule cases, the scan shift cases and the stop simulation with its cases.
* The final partition abstract, which the top's ECO stage and sign-off read, is extracted for each corner with the kit's rules, as the hand-off views are (commit 21efd2a). From the flow's single extraction it gave the partition's clk to scan_out arcs about 0.26 ns less at ss than the hand-off Liberty in run ``r12``.

Run r13
-------

Run ``r13`` is ``make signoff-build`` in a fresh clone of commit 881e0c1 with an empty build folder, started at 04:54.
The clone was pulled to later commits before the stages that they change had started: 844ad74 (the ECO's shift-mode hold repair) at 06:00, during the partition's detailed route, and b296160 (below) before the top's ECO stage.
The partition's ECO stage stopped at its first run with ``can't read "::env(ECO_SHIFT_SDC_FILE)"``, because the make process that ran it had read the ECO settings before the pull, and ran again from its own target.
The top's ECO stage stopped at its first pass with ``EST-0104 inconsistent parasitics state`` at the first repair after the level's edits.
In run ``r12`` the trim buffer went in by ``insert_buffer`` ahead of the edits, which are database calls that the parasitics estimator does not follow; in run ``r13`` the trim chose no buffer (worst partition offset 0.088 ns without one).
Three sessions on r13's routed top tried the edits with nothing after them (EST-0104 again), with every net estimated again (repair passes, 18 pins over the slew limit) and with every net estimated again and the extraction read over it (repair passes, as before the edits).
The last is in ``top_eco_edits.tcl`` (commit b296160).

The partition's route took 2 h 17 min on 8 threads, the top's about 2 h 35 min on 7, side by side with CI runs and simulations.
Detailed routing of the partition ended with no violation after diode rounds of 1,307, 234, 31 and 2 diodes.
The partition's ECO stage found the shift-mode hold at -0.048 ns before its repair and +0.108 ns after it (two hold buffers), and ended with 0 antenna violations after two rounds.
The top's ECO stage chose no trim buffer and ended both passes with 0 antenna violations.

Judgement
~~~~~~~~~

Both sign-off runs were made in the run's checkout, the partition's at 3e1bc80 and the top's at 3e1bc80 with the top's views of bb3ee54, each with the hand-off views of this build committed first (``signoff run --only rebuilt``: 10 of 10 items on each level).

.. code-block:: text

   SIGNOFF FAIL corr_part (not signed off): 26 passed; failed: mutants, electrical, goals
   fail die_area_um2: 1.0463e+06 (at most 1.04e+06)
   fail slew/func/ss_100C_1v60: 4 pins over; worst g_channel[2].u_channel/u_pilot/u_setup/_528_/Y 1.544 ns (at most 1.492)
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL corr_top (not signed off): 27 passed; failed: crossings, electrical, levels, goals
   fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.sync_stage[1] (core)
   fail slew/func/ss_100C_1v60: 1 pins over; worst u_gps_b/u_sram/wmask0[3] 0.04014 ns (at most 0.04)
   fail die_area_um2: 7.013e+06 (at most 6.98e+06)

The partition's mutants 22 and 104 (hold_write in g_channel[0] and g_channel[1]) survived because the bench's new start case ran at one channel position; with the case at every position (4f03542) ``signoff run --only mutants`` on this partition gives 25 of 30 in the all draw and 19 of 20 in the control draw.
The die goals were missed because the outline follows the synthesized area at 50% and the mends added 0.25% of cells.
The partition's slew miss is a nor4_1 with one input tied high: its output is constant, so repair leaves it, while sign-off still times its slew.
The reset crossing into the synchronizer had been listed for the functional mode only; with scan_en free in the shift mode sign-off found it there too, and it is now listed for both modes (``--only crossings`` passes on this build).
The top's static IR drop with the straps fed at their two ends is 0.611% (10.99 mV), against 0.0387% with every strap a supply pin in run ``r12``.

Flat timing (``make signoff-flat``) passed in the functional mode at ss and ff and in the shift mode at ff, and failed in the shift mode at ss on the new scan enable group:

.. code-block:: text

   FAIL u_part0 scan enable setup: outside part 28.086 ns against the budget 20.000 ns
   FAIL u_part2 scan enable setup: outside part 27.987 ns against the budget 20.000 ns
   FAIL u_part3 scan enable setup: outside part 33.346 ns against the budget 20.000 ns

The top carries scan_en from its pin through a hold buffer and a chain of placement buffers of about 0.9 ns each, because neither its flow nor its sign-off times that path: the partition's timing views, written with scan_en held at 0, have no arc on it.
The scan shift simulation of both levels, the floorplan rules, the reset, latency, rate and stop simulations passed on this build and checkout.

.. list-table:: Run r12 (before the mends) and run r13
   :header-rows: 1

   * - Figure
     - ``r12``
     - ``r13``
   * - Partition cells at synthesis
     - 40,898
     - 41,373
   * - Partition die (goal 1,040,000 um2)
     - 1,039,747 um2
     - 1,046,283 um2
   * - Partition setup at ss, hold at ff
     - +0.179 ns, +0.075 ns
     - +0.079 ns, +0.111 ns
   * - Partition shift-mode setup at ss (scan_en timed in r13 only)
     - not timed
     - +3.458 ns
   * - Top die (goal 6,980,000 um2)
     - 6,977,207 um2
     - 7,013,024 um2
   * - Top setup at ss, hold at ff
     - +2.066 ns, +0.066 ns
     - +1.926 ns, +0.064 ns
   * - Top static IR drop
     - 0.0387% (every strap a pin)
     - 0.611% (strap ends only)
   * - Port skew at the top
     - 0.445 ns
     - 0.377 ns
   * - Flat setup at ss, functional mode
     - +0.255 ns
     - +1.144 ns
   * - Flat shift mode at ss, scan enable
     - not timed
     - -9.965 ns (u_part3)
   * - Partition registers against the top mean, ss
     - +0.015 to +0.102 ns
     - -0.109 to -0.078 ns
   * - Tree nets on met1 and met2 at the top
     - 7.7%, 10.2%
     - 6.6%, 9.1%

.. image:: corr_top_routed.png
   :width: 600
   :alt: Routed top of run r13

What follows
~~~~~~~~~~~~

Commit 8627b10 sizes the partition's outline at 50.5%, upsizes in the ECO stage every driver of a constant net whose slew at ss is over 1.2 ns (on this partition: ten drivers, no pin left over the limit) and holds scan_en at 0 after the ECO's shift-mode step, whose later reports and written SDC in this run timed scan_en at the functional period (-33.57 ns in the partition's final report; no repair follows that step, so the databases are not changed by it).
The scan_en paths at the top need the partition's views written with scan_en free and a setup repair in the ECO's shift-mode step.
``make handoff-readback`` on this build's views passed at both levels, the top's setup at ss on its hand-off files equal to sign-off's (+1.926 ns), which had differed by 0.271 ns in run ``r12``.
Not done in this run: ``make signoff`` in one piece.
