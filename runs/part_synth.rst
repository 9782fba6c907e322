Partition synthesis: cell count
===============================

The first synthesis of ``corr_part`` at ``CHANNELS`` = 4 gave 67,032 cells, more than twice the 32,000 cells that the sign-off limits plan and 4.2 times the 16,000 of the first estimate.
The size check allows 1.5 times the planned count (48,000 cells without buffers and ties), so the netlist would have failed it.

Cause
-----

Two flow settings inflated the count, not the RTL.
The flow maps every adder and comparator through its Kogge-Stone carry map by default, and the area script of ABC (``ABC_AREA = 1``) maps the logic into two-input NAND gates and inverters (16,379 ``nand2_1`` and 6,949 ``inv_1`` in the second netlist below).
The design has no adder wider than 32 bits, and the slow-corner period leaves room for a Brent-Kung carry tree.

Each setting was changed alone and then together, on the same RTL (commit 82b076d), and the synthesized netlist was counted with ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Carry map
     - ABC script
     - Cells
     - Cell area (um2)
   * - Kogge-Stone (flow default)
     - area
     - 67,032
     - 487,206
   * - Brent-Kung (Yosys default)
     - area
     - 55,412
     - 442,000
   * - Brent-Kung, without ``-noabc``
     - area
     - 52,942
     - 430,000
   * - Brent-Kung
     - delay
     - 40,898
     - 437,696

The flow now uses the Brent-Kung map (``SYNTH_OPERATIONS_ARGS = -booth``, which only replaces the default map, since the design has no multiplier) and the delay script (``ABC_AREA = 0``).
Run ``base`` at commit 3698bc1 gave 40,898 cells, of which 2,582 are buffers and 41 are ties, so 38,275 logic cells, 1.20 times the planned 32,000.

Channels per partition
----------------------

``CHANNELS`` stays at 4.
Three channels would give about 31,000 cells, still about twice the estimate of 16,000, and a bank of 12 channels instead of 16.
Five channels would give about 50,000 cells and exceed the size check.

Why the partition is off its estimate
-------------------------------------

The netlist has 8,573 flip-flops, more than half of the 16,000 cells that the estimate allowed for everything.
Each channel holds about 1,990 flip-flops and 9,600 cells:

.. list-table::
   :header-rows: 1

   * - Unit (one channel)
     - Flip-flops
     - Cells
   * - Correlators (eight 24-bit sums, their shadows, sample count)
     - 448
     - 2,881
   * - Index streams (four primary, two secondary)
     - 502
     - 2,022
   * - Stream setup (three)
     - 353
     - 1,281
   * - Channel registers and start control
     - 189
     - 430
   * - Record builder
     - 160
     - 689
   * - Code NCO
     - 131
     - 777
   * - Carrier NCO and mixer
     - 98
     - 655
   * - Weil generators, overlay LFSR, secondary code
     - 113
     - 882

The sums and their shadows alone (384 flip-flops a channel) are fixed by the 24-bit accumulators that the specification requires.
The estimate of a third of the cells as flip-flops would need about 5,300 flip-flops for four channels, fewer than the registers of the correlators, index streams and channel registers that the function needs.
No function was cut and no logic was added to reach a size.
