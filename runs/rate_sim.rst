Highest code rate with five channels
====================================

The sign-off bench runs ``corr_part`` as built, with four channels, so the highest code rate of the specification (a CODE_FREQ of 2^26, derived for five channels and the one-chip last word) had not been run with the 20 streams a port that it was derived for.
``make rate-sim`` builds a bench of its own with Verilator 5.046 (three jobs): ``corr_part`` with ``CHANNELS`` = 5 beside the top's ``reset_sync``, ``table_loader``, ``table_arbiter`` on the BeiDou primary and secondary ports, and the kit's SRAM models.
Every stream changes word at the carry into chip 0, so all 20 streams of the port request in the same cycle.
In ``last_served`` and ``p10000_w243`` the chip-0 indices put the one-chip stream last in the round robin, and each runs five times with the one-chip stream in each channel in turn.
In ``all_short`` every channel has CHIP_START 10,200, the same CODE_PHASE, pilot p = 10,243 and w = 12, and data p = 12 and w = 10,231, so every stream leaves a one-chip word at chip 0 or one chip later, and the pilot t stream of channel 4 is the last of the five that need word 0 within 1.75 chips.

Response edge and request spacing
---------------------------------

Each case runs twice.
In the first run the partition's reads meet no other request and are captured on the fourth edge.
In the second a neighbour partition is placed at requester 0 of both arbiters (the arbiter's pair form, which the top uses for ``u_sec``) and launches a read of another word on every edge on which the partition under test launches one.
The arbiter's alternation serves requester 0 first after every meeting, so every read of the partition under test is captured on the fifth edge, as Perlis-CORR interface, Partition ports, gives for a read with contention.
The top's primary SRAM ports each serve one partition, so on ``tbl_bds_`` this run stands for the bound of the interface rather than for the top as wired.

The bench counts the edge that captures every response at ``tbl_bds_`` and ``tbl_sec_`` and must see the run's edge every time.
A pair of consecutive requests is judged when a stream requested from the first pulse through its response, and such a pair must be exactly 4 cycles apart with the fourth edge and 5 with the fifth.
Every dump header must have its late flag clear.

Fault and fix
-------------

The table requester launched its next request from the registered response flag, one edge after the word was captured.
The partition therefore sent one request every 5 cycles with responses on the fourth edge and every 6 with the fifth, against the 4 and 5 that the service time counts.
With 20 streams at chip 0 and every read on the fifth edge, the one-chip word served last came too late in every case.
The requester now launches on the response pin (commit a513cce).
The same bench was built from the partition RTL before and after that commit (``tb/rate_sim.sh --rtl``).
Lines from the run on the RTL before it, case ``all_short`` with the fifth edge:

.. code-block:: text

   ERROR rate: cycle 879, tbl_bds_ requests 6 cycles apart with streams waiting, expected 5
   ERROR rate: cycle 10163, client 16 (pilot t) word not held when its first chip is needed, word change at cycle 10114
   ERROR rate: cycle 73753, dump packet header 124a0000 of channel 4 carries the late flag
   rate: tbl_bds_ spacing of requests with streams waiting (cycles:count) 6:644, 65 more pairs without a wait

.. list-table:: Spacing with streams waiting, and the one-chip word served last at chip 0 (ready and needed in cycles after the word change)
   :header-rows: 1

   * - Case
     - Edge
     - Spacing before / after
     - Ready / needed before
     - Ready / needed after
     - Margin before / after
   * - ``last_served`` (19 of 20 ahead)
     - 4
     - 5 / 4
     - 106 / 113
     - 87 / 113
     - 7 / 26
   * - ``p10000_w243`` (18 ahead)
     - 4
     - 5 / 4
     - 101 / 113
     - 83 / 113
     - 12 / 30
   * - ``all_short`` (17 ahead)
     - 4
     - 5 / 4
     - 96 / 113
     - 79 / 113
     - 17 / 34
   * - ``last_served``
     - 5
     - 6 / 5
     - 126 / 113, late
     - 107 / 113
     - -13 / 6
   * - ``p10000_w243``
     - 5
     - 6 / 5
     - 120 / 113, late
     - 102 / 113
     - -7 / 11
   * - ``all_short``
     - 5
     - 6 / 5
     - 114 / 113, late
     - 97 / 113
     - -1 / 16

Before the fix all 22 runs failed on the spacing at both ports, and the 11 runs with the fifth edge also on a late word and a dump header with the late flag (0x124a0000 for channel 4 in ``all_short``).
After it all 22 runs gave ``RATE PASS``, with every chip and packet equal to the reference model.
Each run judged 244 to 644 pairs of requests at ``tbl_bds_`` and 20 at ``tbl_sec_``, all at the run's spacing, and saw 681 to 710 responses at ``tbl_bds_`` and 22 at ``tbl_sec_``, all on the run's edge.
The margin of 6 cycles with the fifth edge is the margin that Perlis-CORR specification, Deadline, derives at 2^26 (112 against 106 cycles).
The bench counts both figures from the carry, which comes with the last sample of the old chip, so it reads 113 and 107.
The build took 23 s and the 22 runs 8 s (``make rate-sim``, 32 s in all).

Cases
-----

``make rate-sim-case`` runs three cases that must fail, and all three do.
At 58 samples a chip (CODE_FREQ 74,051,160) with the fifth edge the word is late, which the word check, the late flag and the model comparison all report.
With the fifth edge and every chip needed 7 cycles earlier, the margin check reports 6 cycles against 7.
With one more register stage on every response in a run that expects the fourth edge, the edge check reports edge 5 and the spacing check 5 cycles against 4 at both ports.

Not run
-------

The GPS port (``tbl_gps_``) and the 3-bit use of the last GPS word are not run by this bench.
The bench drives the partition's configuration and sample ports itself, without the router, merge, fan-out or epoch counter.
