Runs
====

Every run below was made on the committed sources named in its row, with the thread count pinned in the flow settings (8 for the partition, 4 for the top up to run ``r9`` and 7 from run ``r10`` on).
Timing is at the slow corner (ss, 100 C, 1.60 V) with 5% OCV and 0.37 ns setup uncertainty, from the flow's own parasitic estimate at the stage named, so it is not sign-off timing.
Hold is the worst hold slack over both corners.
Records of the runs that decided something are linked in the last column. The partition's ECO ran on 6 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``corr_part`` synthesis, four settings
     - 82b076d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 487,206 to 437,696
     - :doc:`part_synth`
   * - ``corr_part`` ``base``, first placement
     - 3698bc1
     - detailed placement (failed)
     - 
     - 
     - 
     - 
     - 
     - 532,049
     - :doc:`part_place`
   * - ``corr_part`` ``base``
     - 3698bc1
     - placement
     - +1.00
     - 0
     - 
     - 
     - 
     - 532,049
     - :doc:`part_place`
   * - ``corr_part`` ``base``, clock tree
     - 3698bc1
     - clock tree
     - 0
     - 0
     - +0.15
     - 
     - 
     - 564,435
     - :doc:`part_route`
   * - ``corr_part`` ``base``, global route
     - 3698bc1
     - global route (failed)
     - 
     - 
     - 
     - 197
     - 
     - 564,435
     - :doc:`part_route`
   * - ``corr_part`` ``noant``, global route without antenna repair
     - 7b90902
     - global route
     - -0.130
     - -0.130
     - +0.150
     - 0
     - 
     - 572,604
     - :doc:`part_route`
   * - ``corr_part`` ``v2``
     - 7b90902
     - placement
     - +0.61
     - 0
     - 
     - 
     - 
     - 534,217
     - :doc:`part_route`
   * - ``corr_part`` ``v2``
     - 7b90902
     - global route
     - +0.068
     - 0
     - +0.151
     - 0
     - 
     - 
     - :doc:`part_route`
   * - ``corr_part`` ``v2``
     - 7b90902
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`part_route`
   * - ``corr_part`` ``v3``
     - 3527f39
     - global route (stopped)
     - 
     - 
     - 
     - not cleared after 14 extra iterations
     - 
     - 
     - :doc:`part_route`
   * - ``corr_top`` ``base``
     - 7b90902
     - placement
     - +1.079
     - 0
     - +0.033
     - 0 (estimate)
     - 
     - 130,478
     - :doc:`top_place`
   * - ``corr_part`` ``v2``
     - 7b90902
     - final (GDS)
     - +0.500
     - 0
     - +0.131
     - 0
     - 0
     - 581,540
     - :doc:`part_route`
   * - ``corr_part`` ``eco``
     - da217df
     - ECO on the routed database, GDS
     - +0.179 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 565,286
     - :doc:`part_eco`
   * - ``corr_top`` ``r1``
     - 77aedd7
     - final (GDS)
     - -0.87
     - -1.13
     - 
     - 21, then 0
     - 0
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r2``
     - da217df
     - final (GDS)
     - +1.891 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0
     - 190,962
     - :doc:`top_route`
   * - ``corr_top`` first ``eco``, replaced
     - ff3976a
     - ECO on the routed database, GDS
     - +1.891 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0
     - 191,605
     - :doc:`top_route`
   * - ``corr_top`` ``r3`` with its ECO, not kept
     - 99fdc93 (branch ``top-r3``)
     - ECO on the routed database, GDS
     - +1.636 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 0
     - 0
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r2`` with the two-pass ECO ``eco3``, not kept
     - 471dcb5
     - ECO on the routed database, GDS
     - +1.587 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r2`` with the two-pass ECO ``eco4``, final ``eco``
     - 4e340ed
     - ECO on the routed database, GDS, SIGNOFF PASS
     - +1.668 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 194,383
     - :doc:`top_route`
   * - ``corr_top`` ``r5``, clock fixes on the placement of ``r3``
     - 84f8a11 (branch ``top-close``)
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`top_route`
   * - flat timing, top ``r1`` with partition ``v2``
     - 77aedd7
     - flat, ss and ff, both modes
     - +0.092
     - 0
     - +0.012
     - 
     - 
     - 
     - :doc:`rebudget`
   * - flat timing, top ``r2`` with partition ``eco``
     - da217df
     - flat, ss and ff, both modes
     - +0.224
     - 0
     - +0.092
     - 
     - 
     - 
     - :doc:`rebudget`
   * - flat timing, top ``eco`` with partition ``eco``
     - ff3976a
     - flat, ss and ff, both modes, FLAT PASS
     - +0.224
     - 0
     - +0.084
     - 
     - 
     - 
     - :doc:`top_route`
   * - flat timing, top ``r3`` ECO with partition ``eco``
     - 99fdc93 (branch ``top-r3``)
     - flat, ss and ff, func mode, FLAT FAIL (``u_part0`` clock +1.622 ns)
     - +0.039
     - 0
     - +0.083
     - 
     - 
     - 
     - :doc:`top_route`
   * - flat timing, top ``eco3`` with partition ``eco``
     - 471dcb5
     - flat, ss and ff, both modes, FLAT FAIL (three hold budgets of ``u_part3`` at ss)
     - +0.224
     - 0
     - +0.044
     - 
     - 
     - 
     - :doc:`top_route`
   * - flat timing, top final ``eco`` with partition ``eco``
     - 51e8fae
     - flat, ss and ff, both modes, FLAT PASS
     - +0.224
     - 0
     - +0.057
     - 
     - 
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r8``, kit SRAM views, ``clk`` in the centred south group
     - 695b915
     - global route (trial)
     - 
     - 
     - 
     - 0 after 5 rounds
     - 
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r9``, ``clk`` under the gap, tree split at the pin
     - 8d502d0
     - global route (trial)
     - +1.415 (flow)
     - 
     - +0.10 (clock tree)
     - 0 after 5 rounds
     - 
     - 
     - :doc:`top_route`
   * - ``corr_part`` clean-checkout ``base`` and ``eco``, ``make signoff``
     - fc44780 (stages), 2d35e2a (judged)
     - sign-off, SIGNOFF PASS
     - +0.179
     - 0
     - +0.075
     - 0
     - 0
     - 565,619
     - :doc:`part_route`
   * - ``corr_top`` clean-checkout ``base`` and ``eco``, ``make signoff``
     - 7f642a5 (stages), 2d35e2a (ECO, judged)
     - sign-off, SIGNOFF FAIL (grid, ir, electrical)
     - +0.132
     - 0
     - +0.065
     - 0
     - 0
     - 201,648
     - :doc:`top_route`
   * - ``corr_top`` ``r10``, SRAM driver chains, long-wire repair, 7 threads
     - 9c1f7c5
     - detailed route, stopped
     - 
     - 
     - 
     - 0
     - 26 to 31 (met5 shorts at probe cells)
     - 
     - :doc:`top_route`
   * - ``corr_top`` ``r11``, dont-use list at placement repair, ``make signoff``
     - efaa041 (stages), 4db3057 (judged)
     - sign-off, SIGNOFF FAIL (antenna, 1 net)
     - +1.501
     - 0
     - +0.059
     - 0
     - 0
     - 207,792
     - :doc:`top_route`
   * - ``corr_part`` and ``corr_top`` ``r12``, ``make signoff`` from an empty build folder
     - 7771d7f, resumed by stage at 8297237, 5c54983, aa0520b, ef6f3ec and 457d1ae (judged)
     - sign-off at 457d1ae: SIGNOFF PASS on both levels, FLAT PASS; slack and hold from sign-off (at ef6f3ec the top failed on port skew, and on lvs and levels, judged beside the partition)
     - +2.066 (top), +0.179 (partition)
     - 0
     - +0.066 (top), +0.075 (partition)
     - 0
     - 0
     - 207,724 (top), 565,619 (partition)
     - :doc:`top_route`
   * - ``corr_part`` and ``corr_top`` ``r13``, the mended RTL, ``make signoff-build`` from an empty build folder
     - 881e0c1, pulled to 844ad74 and b296160 before the stages they change; judged at 3e1bc80
     - sign-off: SIGNOFF FAIL on both levels (die goals, partition slew and mutants, one SRAM mask pin, levels, an unlisted shift-mode crossing); flat timing fails on scan_en in the shift mode at ss
     - +1.926 (top), +0.079 (partition)
     - 0
     - +0.064 (top), +0.111 (partition)
     - 0
     - 0
     - 209,737 (top), 568,304 (partition)
     - :doc:`rtl_mends`
   * - ``corr_part`` ``r14``, outline at 50.5%
     - 074207c
     - global routing (failed)
     - 
     - 
     - 
     - 3,817
     - 
     - 
     - :doc:`outline_scan`
   * - ``corr_part``, six placements at 50.4% to global routing
     - f20fa88 and variants of it
     - global routing (three with no overflow, two failed, one stopped by hand)
     - -1.22 to -1.45 (after the clock tree)
     - 
     - 
     - 0 to 551
     - 
     - 
     - :doc:`outline_scan`
   * - ``corr_part`` and ``corr_top`` ``r16``, the partition outline at 50.4% and the scan enable fixes
     - f20fa88 for the partition, b47f0fa for the top, pulled to each later commit before the stages it changes; judged at 8238637 (partition) and 73354fb (top)
     - sign-off: SIGNOFF OPEN on both levels (partition mutants 25 of 30; top levels, which follows the partition); FLAT PASS in both modes at ss and ff
     - +1.989 (top), +0.094 (partition)
     - 0
     - +0.072 (top), +0.112 (partition)
     - 0
     - 0
     - 208,051 (top), 565,297 (partition)
     - :doc:`outline_scan`
   * - ``r16`` judged again with the partition's own build of the bench
     - e5b0a30 and a968196, on run ``r16``'s layouts and views
     - sign-off: SIGNOFF PASS on both levels (partition mutants 26 of 30)
     - +1.989 (top), +0.094 (partition)
     - 0
     - +0.072 (top), +0.112 (partition)
     - 0
     - 0
     - 208,051 (top), 565,297 (partition)
     - :doc:`outline_scan`
   * - ``corr_part`` and ``corr_top`` ``r17``, antenna areas of the SRAM and partition pins, feedthrough buffers and the top's pin areas from the final abstract
     - b0cb14a from an empty build folder, ECO stages again at c318346; judged at c318346
     - sign-off: SIGNOFF OPEN on both levels (partition electrical, 7 slew and 4 capacitance pins; top levels, which follows the partition); ``make gds-antenna``: partition 0, top 3 pieces (498 in the first build)
     - +1.690 (top), +0.079 (partition)
     - 0
     - +0.052 (top), +0.116 (partition)
     - 0
     - 0
     - 208,126 (top), 568,675 (partition)
     - :doc:`antenna`
   * - ``corr_part`` and ``corr_top`` ``r18``, partition pin buffers and second ECO pass, clock tree diodes, diodes at the partition pins whose nets climb
     - 668e27b for the partition's ECO, c1a12c2 for the top from its floorplan, the top's ECO again at 7d7438d and 84d2ab4; judged at 668e27b (partition) and 84d2ab4 (top)
     - sign-off: SIGNOFF PASS on both levels; FLAT PASS in both modes at ss and ff; ``make gds-antenna`` passes at both levels
     - +1.875 (top), +0.070 (partition)
     - 0
     - +0.068 (top), +0.114 (partition)
     - 0
     - 0
     - 213,292 (top), 570,876 (partition)
     - :doc:`layout_mends`
