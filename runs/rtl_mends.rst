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
