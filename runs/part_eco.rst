Partition ECO
=============

The first whole sign-off run of the routed partition (:doc:`part_signoff`) failed on slew, capacitance, one unbuffered port and the clock slew of two registers.
The flow repairs slew and capacitance at its own wire RC, while sign-off extracts with the kit's calibre rules, so these misses are mended by a scripted ECO on the routed database instead of a new flow run.
``make part-eco`` runs ``flow/scripts/eco.tcl`` on ``base/6_final.odb`` and writes the variant ``eco``, whose ``6_final`` database, GDS, netlist and SPEF are made by the flow's own final report and GDS steps.

Causes
------

Slew and capacitance
   On the source database the kit's extraction gave 1.20 times the flow's estimate of wire capacitance at ss (1.09 at tt, 0.97 at ff), summed over 43,290 signal nets.
   The flow's repair left nets just under the limits at its own RC, and 69 pins (18 for capacitance) went over them at sign-off.

Clock pin slew
   The tree builder left two registers alone in their sink clusters and hung them on a branch net of their gated clock, not on a leaf buffer.

   .. list-table::
      :header-rows: 1

      * - Register
        - Clock net
        - Loads
        - Wire
        - Slew at tt
      * - ``g_channel[3].u_channel/system``
        - ``clknet_4_12_0_g_channel[3].gated_clk``
        - 10 leaf buffers, 1 dummy load, the register 172 um from the driver
        - 812 um
        - 274 ps
      * - ``g_channel[1].u_channel/u_code_nco/pending_step[19]``
        - ``clknet_4_10_0_g_channel[1].gated_clk``
        - 11 leaf buffers, 1 dummy load, the register 228 um from the driver
        - 578 um
        - 236 ps

   Both nets are driven by ``clkbuf_16``, the largest clock buffer, so resizing cannot help.
   No other register of the 8,569 is on a net that also drives clock buffers.

Unbuffered port
   ``scan_out[2]`` is driven by the last flop of its chain, ``bds_rdata_q[11]``, whose output also feeds functional logic, because the chain is stitched after the flow buffers the ports.

Fix
---

The script times the unchanged nets with SPEF extracted from the source database by OpenRCX with the kit's calibre rules and cut resistances, one file per corner (slow, typical, fast).
These files are identical to sign-off's own, apart from the header.
Changed nets are estimated from placement with the flow's wire RC scaled by the factors above.
With that scaling the total load of 95% of the nets over 10 fF lay within 15% of the extracted load, which sets the slew and capacitance margin of ``repair_design`` to 15%.
Setup and hold are repaired with a margin of 0.05 ns at all three corners.

It then makes these changes:

- A ``clkbuf_16`` next to each register that sits on a branch net, so that the branch is split and the register has a net of its own.
- A ``buf_4`` between a port and any pin other than a buffer, inverter or antenna diode. All 479 ports were checked, and only ``scan_out[2]`` needed one.
- ``repair_design``: 73 cells resized and 24 buffers inserted in 37 nets (92 slew and 11 capacitance misses within the margin).
- ``repair_timing -hold``: 10 buffers on the south outputs, whose hold budget became -0.3 ns in the rebudget (:doc:`rebudget`). No setup repair was needed.

Only the 110 new or resized cells were legalized, with every other cell locked (largest move 41 um).
The 351 nets whose pins changed or moved lost their wires and were routed again incrementally.
Detailed routing reached zero violations in 9 iterations, and two rounds of antenna repair added 16 diodes.

.. code-block:: text

   ECO: g_channel[3].u_channel/system$_SDFFE_PN0P_/CLK on clknet_4_12_0_g_channel[3].gated_clk with 10 branches, adding sky130_fd_sc_hd__clkbuf_16
   ECO: output scan_out[2] meets {bds_rdata_q[11]$_DFF_P_/Q} without a buffer, adding sky130_fd_sc_hd__buf_4
   [INFO RSZ-0039] Resized 73 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 37 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   ECO: rerouting 351 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Results
-------

The figures before the ECO are those of the first whole sign-off run (``build/signoff/corr_part``) on the first budgets.
The figures after it are from ``signoff run signoff/corr_part.toml --only electrical,clocks,slack,corners,parasitics,drc,lvs,antenna,routing,placement`` on the ``eco`` result with the rebudgeted constraints (``build/signoff/eco_check_2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Pins over the slew limit at ss
     - 69 (worst 1.676 ns, limit 1.479 ns)
     - 0 (worst 1.312 ns, limit 1.5 ns)
   * - Pins over the capacitance limit at ss
     - 18 (worst 202.3 fF, limit 194.1 fF)
     - 0 (worst 15.5 fF, limit 18.3 fF)
   * - Switching ports without a buffer
     - 1 (``scan_out[2]``)
     - 0
   * - Clock pin slew at tt (limit 150 ps)
     - 274.4 ps, 2 of 8,569 pins over
     - 121.1 ps, none over
   * - Setup slack, ss
     - +0.196 ns
     - +0.179 ns
   * - Hold slack, ff
     - +0.124 ns
     - +0.053 ns
   * - Port register skew, ss (limit 0.3 ns)
     - 0.185 ns
     - 0.192 ns
   * - Cell area
     - 564,506 um2
     - 565,290 um2
   * - Wire length
     - 2,326,059 um
     - 2,327,700 um

The hold figure before the ECO was taken on the first budgets.
On the rebudgeted constraints the ECO session read +0.037 ns of hold at ff (``tbl_gps_req``) on the source database, and its hold after the ECO was within 2 ps of sign-off's, so the ECO gained hold against the new budget.
Placement, antenna, parasitics, corners, slack, routing, LVS and DRC passed in the same run.
Electrical and clocks passed every item but failed on the open-items rows ``corr_part:electrical:*`` and ``corr_part:clocks:slew/*``, under which nothing fails now, so those rows must be removed from ``signoff/pending``.

The whole run on the same result (``build/signoff/eco_whole``, 14 minutes) passed 24 checks, with the same figures and with power at 71.3 mW and IR drop, LVS, DRC, equivalence and gate-level simulation passing.
It failed these, none of them on the layout:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row corr_part:electrical:*: remove the row
   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row corr_part:clocks:slew/*: remove the row
   FAIL  mutants      2 of 3 items passed
           fail pending/all: nothing fails under the pending row corr_part:mutants:all: remove the row
   FAIL  record       15 of 16 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_feedthrough_cycles

The mutants and record rows follow from testbench changes made beside this run.
Once the open-items rows were removed, ``signoff run signoff/corr_part.toml --record`` on the same result, with the testbench of commit da217df, gave SIGNOFF PASS (27 checks passed, the others not applicable) and wrote the partition's row of runs/signoff.csv.

``make part-eco`` took 33 minutes on 6 threads (extraction 43 s, ECO session 29 minutes, final report and GDS 3 minutes), with other flows running beside it.
An earlier run of the same steps on a lighter loaded machine took 25 minutes without the extraction.

Not checked
-----------

- The scan shift simulation and the floorplan rules were not run on the ``eco`` database.
- The partition abstract and hand-off views were not rebuilt from the ``eco`` database.
- Only the functional SDC drives the repair. The shift mode was judged by sign-off alone.
