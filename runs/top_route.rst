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

Not finished yet.
