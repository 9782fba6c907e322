Highest code rate with five channels
====================================

The sign-off bench runs ``corr_part`` as built, with four channels, so the highest code rate of the specification (a CODE_FREQ of 2^26, derived for five channels and the one-chip last word) had not been run with the 20 streams a port that it was derived for.
``make rate-sim`` builds a bench of its own with Verilator 5.046 (three jobs): ``corr_part`` with ``CHANNELS`` = 5 beside the top's ``reset_sync``, ``table_loader``, the BeiDou port 0 arbiter, the secondary table arbiter and the kit's SRAM models.
Every stream changes word at the carry into chip 0, so all 20 streams of the port request in the same cycle, and the chip-0 indices put the one-chip stream last in the round robin.
Each case runs five times, with the one-chip stream in each channel in turn.

.. list-table::
   :header-rows: 1

   * - Case
     - Served ahead
     - Chip ready / needed, cycles after the word change
     - Margin, cycles
   * - ``last_served`` (restart at index 10,242)
     - 19 of 20
     - 106 / 113
     - 7
   * - ``p10000_w243`` (p = 10,000, w = 243)
     - 18 of 20
     - 101 / 113
     - 12

Every run gave ``RATE PASS`` with no late word, no late flag and every chip and packet equal to the reference model.
The 106 cycles of service are the specification's figure.
The word is needed at 113 cycles rather than 112 because the carry comes with the last sample of the old chip.
The build and the ten runs took 18 s (``make rate-sim`` at the commit that added it).

``make rate-sim-case`` runs two cases that must fail, and both do: at 58 samples a chip (CODE_FREQ 74,051,160) the word is late, which the word check, the late flag and the model comparison all report, and with every chip needed 8 cycles earlier the margin check reports 7 cycles against 8.
The GPS port and the 3-bit use of the last GPS word are not run by this bench, and the bench drives the partition's configuration and sample ports itself, without the router, merge, fan-out or epoch counter.
