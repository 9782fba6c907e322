Partition sign-off run
======================

The first whole ``signoff run signoff/corr_part.toml`` judged the routed partition of run ``v2`` (the ``base`` results) at commit f3595c7.
It took 18 minutes and ended in SIGNOFF FAIL with 24 checks passed.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  corners      12 of 12 items passed
   PASS  equiv        5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   8 of 13 items passed
           fail slew/func/ss_100C_1v60: 69 pins over; worst g_channel[1].u_channel/u_records/_0603_/Y 1.676 ns (at most 1.479)
           fail capacitance/func/ss_100C_1v60: 18 pins over; worst u_config/write_data[8]$_DFFE_PP_/Q 202.3 fF (at most 194.1)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
   FAIL  clocks       8 of 10 items passed
           fail slew/func/tt_025C_1v80: 274.35 ps (at most 150), g_channel[3].u_channel/system$_SDFFE_PN0P_/CLK; 2 of 8569 pins over
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for corr_part: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, all modes and corners
     - +0.196 ns
   * - Hold slack, all modes and corners
     - +0.124 ns
   * - Cell area
     - 564,510 um2
   * - Power (workload activity)
     - 71.3 mW
   * - Wire length
     - 2,326,100 um
   * - Static IR drop, VDD and VSS (limit 1.0%)
     - 0.0098% and 0.0104%, with every met4 supply pin held ideal

The slew and capacitance misses are on pins that the flow's repair judged with the platform's own layer RC, while sign-off extracts with the kit's rules, which give more capacitance.
They and the two clock pins need a scripted ECO on the routed database, which is not written yet.
scan_out[2] is driven by the last flop of its chain without a buffer, because the chain is stitched after the port buffers are placed.

The partition's own mutant draw differs from the top's, because it draws from the partition's modules only.
One survivor cannot be caught by the bench at all: a feedthrough bit inverted in the partition is inverted in all four instances, so the east port sees it right again.
The others are listed in signoff/pending.

The record check needs the main figures in runs/signoff.csv.
That file is written by ``signoff run signoff/corr_part.toml --record``, not by hand, and a second whole run at commit 9c94df9 wrote it with the same verdicts and figures.
