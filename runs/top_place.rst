Top placement
=============

Run ``base`` of ``corr_top`` at commit 7b90902, on 4 threads, took the top from synthesis through placement with timing repair at both corners.
The four partitions are the abstract of the partition written after its clock tree (run ``base`` of ``corr_part``, ``4_cts.odb``), one Liberty view for each corner, each in a session of its own.
SRAM paths rest on the SRAMs' typical view with the derates of the top SDC, and every partition path rests on the abstract, so every figure below is an estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4,232.92 um x 1,648.32 um
   * - Core
     - (10.12, 10.88) to (4,222.80, 1,637.44) um
   * - Partitions, R0, 24.84 um apart
     - ``u_part0`` at x = 40.02 um to ``u_part3`` ending at x = 4,191.98 um, y = 617.44 to 1,637.44 um
   * - SRAM row, west to east
     - ``u_bds_a`` R0, ``u_gps_a`` R0, ``u_sec`` R0, ``u_gps_b`` MY, ``u_bds_b`` MY, from x = 403.03 to 3,831.89 um
   * - Channel above the SRAMs
     - 99 to 127 um
   * - Channel below the SRAMs
     - about 62 um

The die is wider than the 3,650 um of the plan because the partition came out at 1,019 um instead of 650 um (see the record of the partition placement).

Earlier attempts
----------------

The first placement read an abstract written before the partition's clock tree.
Its Liberty view carried 11.04 ns of clock tree path, the delay of the unbuffered clock nets, so every path that left a partition read about 11 ns optimistic (``snap_out`` to the next partition showed +19.6 ns).
The abstract is now written from the database after the clock tree, with the clock propagated, and its clock tree path is 2.05 to 2.77 ns at ss and 0.81 to 1.11 ns at ff.

Port buffers of the outer feedthrough ports first landed about 800 um from their pins, because no rows stood beside the outer partitions.
A 30 um strip of rows at each end brought the ``snap_out`` slack of ``u_part3`` from 0.68 ns to 4.90 ns.
Global placement left the SRAM read data registers up to 700 um from the data pins, and a hook now places each one beside its pin (16 to 27 um away), which took the worst SRAM read path from 2.84 ns to 4.30 ns of slack.

Result
------

From ``make top-timing`` (one corner a session, ideal clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss
     - +1.079
     - 0
     - +0.212
   * - ff
     - +4.396
     - 0
     - +0.033

The worst setup path at ss runs from ``rst_n`` to the reset synchronizer and sits inside its 5 ns ``set_max_delay``.
The worst partition port group is the ``snap_out`` feedthrough of ``u_part3`` (+4.086 ns setup, +1.753 ns hold at ss).

The top holds 5,375 cells of its own after synthesis, against 22,000 planned in the sign-off limits and 11,000 in the first estimate, and 7,017 after placement, 1,879 of them buffers, in 130,478 um2, besides 15,556 well taps.
``signoff run --early`` on ``3_place.odb`` passes lock, exceptions, constrained, sdc and placement.

The placed picture is ``corr_top_placed.png`` in this folder.
