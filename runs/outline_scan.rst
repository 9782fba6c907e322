Rebuild for the partition outline and the scan enable budget
============================================================

Run ``r13`` missed the die goals at both levels, a slew limit in the partition, the partition's mutant bar, one SRAM mask pin's slew and the scan enable budget in flat timing.
Run ``r16`` laid both levels out again with the changes below.

Partition outline and global placement
--------------------------------------

At 50% utilization the partition's die was 1,046,283 um2 against the specification's goal of 1,040,000 (run ``r13``).
Run ``r14`` (commit 074207c, outline at 50.5%, die 1,017.98 x 1,020.00 um) stopped in global routing with 3,817 overflows after 30 extra iterations.
The congestion report put almost all of them at the east of the core, x 800 to 1,000 um and y 200 to 420 um, on the pilot and data streams of channels 1 to 3 and the secondary setup of channel 1.

Three placements at 50.4% (die 1,018.90 x 1,020.00 um, 1,039,278 um2) were taken to global routing side by side, each with 4 or 5 cores:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after global routing
     - Wire (um)
     - Worst setup after the clock tree (ns)
   * - density 0.58
     - 124 (failed)
     - 3,450,082
     - 
   * - density 0.58, one site of padding right of each Weil stream cell (6,139 cells)
     - 551 (failed)
     - 3,634,519
     - 
   * - density 0.60, padding as above (6,176 cells)
     - stopped by hand in its second round of extra iterations, the first 30 having left overflow
     - 
     - 

In the first of them the same region held 22,623 um2 of cells in 27,710 um2 (82%) after global placement, against a target density of 0.58, and 42 of 441 bins of 50 um were over 75% (22 in run ``r13``, 30 in ``r14``).
The global placer's routability mode had raised its target density to 0.94 and then 1.04 during its iterations, and it ends on the placement of its least congested iteration, which it could not bring to its target.
Three more placements at 50.4% were therefore made with the routability mode off or capped:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow after global routing
     - Wire (um)
     - Worst setup after the clock tree (ns)
   * - density 0.58, routability mode off
     - 0, 4 extra iterations
     - 2,938,282
     - -1.33
   * - density 0.58, routability mode with its density capped at 0.70
     - 0, 6 extra iterations
     - 3,086,087
     - -1.45
   * - density 0.60, routability mode off
     - 0, 4 extra iterations
     - 2,934,921
     - -1.22

Run ``r13`` had needed 9 extra iterations for 3,247,733 um of wire, with -1.50 ns after the clock tree.
The last of them was kept (commit f20fa88) and became run ``r16``'s partition; the others were stopped.

Scan enable
-----------

In run ``r13`` the top carried ``scan_en`` to the partitions 20 to 25 buffers deep in a fanout tree that placement repair built for slew only, and flat timing found it 28.0 to 33.3 ns after the clock edge at three partitions against the 20.0 ns budget.
Three changes address it:

- The partition's timing views, for the top's flow and for the hand-off, are written with ``scan_en`` free (commit 367dcdf). On run ``r13``'s final partition this adds a setup arc of 20.5 ns (placement estimate) and a hold arc to ``scan_en`` and changes no other line of the view; with the kit's extraction the setup is 21.9 ns. The top's shift mode then times ``scan_en`` into the partitions: on run ``r13``'s top, u_part3's pin was required at 30.56 ns and reached at 36.79 ns.
- The top ECO's edits feed each partition's ``scan_en`` pin by a ``buf_8`` of its own, beside the port's input buffer (commits c6262fe and a700768).
- The ECO stage's shift-mode step repairs setup as well as hold, with a maximum delay of 19.5 ns from the ``scan_en`` port to the driver of each partition pin's net while it runs. At the pin itself the maximum delay takes the partition's setup arc off the limit: the first try on run ``r13``'s top gave -19.05 ns at every pin.

SRAM pin drivers
----------------

The last inverter of each SRAM address and mask pin now takes its site before the middle stages and buffers of the other pins (commit b47f0fa).
On run ``r13``'s top floorplan this puts the last stage of ``u_gps_b/u_sram/wmask0[3]``, the pin that was 0.14 ps over its limit, 9.4 um from the pin instead of 18.0 um; over the 109 pins the mean is 16.1 um instead of 17.8 um, and the longest stays 22.7 um.

Bench
-----

The partition's mutant survivor 15 inverts a feedthrough data bit in the module, so in all four partitions, and the top's east port shows the right value.
A check of each partition's east snapshot port inside the top (commit d457f84) caught it, and ``signoff run signoff/corr_part.toml --only mutants`` then caught 26 of 30 in the all draw.
That check reached inside the design, which sign-off's design check does not allow, and the top's mutant build failed on its hierarchical names, so it was taken out again (commit b71c1e6).
The partition's bench was then built on its own (commit e5b0a30, section Sign-off with the partition's own bench below).

Run r16
-------

The partition of the kept placement (density 0.60, routability mode off, commit f20fa88) was routed and taken through the rest of ``make signoff-build`` in the same checkout, pulled to each later commit before the stages it changes; the top was built from synthesis on that partition's abstract after its clock tree, at b47f0fa.
Stage times with the two levels side by side on the 15 cores: partition detailed routing 1 h 13 min (8 threads; 2 h 17 min in run ``r13``), top synthesis to routed database 1 h 10 min (7 threads), partition ECO, final abstract and hand-off views 36 min, top ECO 20 min.

Partition ECO (at b803357, from its log): before it, setup +0.093 ns at ss, hold +0.121 ns at ff, 31 pins over the slew limit and 9 over the capacitance limit by its estimate; after it, +0.094 ns, +0.119 ns and none over. It upsized 2 drivers of constant nets. In the shift mode hold went from -0.117 ns to +0.118 ns.

Partition sign-off (``make signoff-part-run`` at 8238637 with the views of the same build): SIGNOFF OPEN, 28 checks passed, mutants open (25 of 30 in the all draw, signoff/pending corr_part:mutants). Die 1,039,278 um2 against 1,040,000; setup +0.094 ns at ss, hold +0.112 ns at ff, shift setup +5.195 ns at ss with ``scan_en`` timed, no pin over a slew or capacitance limit, clock pin slew 100.3 ps, static IR drop 0.0105%, utilization 57.3%, 46,349 placed cells, 2,098,600 um of wire (2,343,070 um in run ``r13``), 70.57 mW.

First top ECO (at b803357): with the partition pins fed on their own, the shift-mode step found scan_en 1.47 to 1.73 ns inside its 21.0 ns limit at the four drivers, so it repaired nothing there. Top sign-off on it (at be5eaae): SIGNOFF OPEN, 29 checks passed, open on electrical and levels. Electrical: 33 antenna diode pins on one net, u_part1's ``tbl_bds_rdata[11]`` (net5821, a buf_16 long-wire buffer to the partition pin, 780 um apart), at 2.762 ns at ss against 1.5 ns. The flow's antenna repair had put 33 diodes on it; the extraction gave the net 0.427 pF and 6.2 kOhm of segments, and the ECO's repair_design, which buffers from estimated wires, inserted nothing. No SRAM address or mask pin was over its limit. The top ECO now takes the diodes off such a net and routes it again (commit 5c52280), and the top was judged again on that ECO.

Second top ECO (at 5c52280 and then ec525d3): the first attempt took the 33 diodes off net5821, and the stage's antenna repair then stopped with a segmentation fault in its diode placement (``grt::RepairAntennas::setDiodeLoc``). The second splits such a net instead: the 17 of its 34 loads farther from the driver, the partition pin among them, moved behind a buf_16 781 um from the driver. The second pass, from the extraction of the first, found no pin over a slew limit. In the shift mode scan_en reached the four drivers 1.47 ns inside the 21.0 ns limit.

Top sign-off on it (``make signoff-top-run`` at 73354fb with the views of the same ECO): SIGNOFF OPEN, 30 checks passed, levels open because the partition's run is open. Die 6,974,174 um2 against 6,980,000; setup +1.989 ns at ss, hold +0.072 ns at ff, shift setup +5.194 ns at ss with scan_en timed into the partitions, no pin over a slew or capacitance limit, clock pin slew 86.4 ps, port skew 0.314 ns, static IR drop 0.566% (10.19 mV) fed at the strap ends, 11,631 placed cells, mutants 28 of 30 and 19 of 20. The SRAM address and mask pins reached at most 0.0391 ns at ss (``make signoff-report``).

Flat timing (``make signoff-flat``): FLAT PASS in both modes at ss and ff. Func mode setup +0.718 ns at ss inside the partitions and +1.946 ns at the top registers, hold +0.508 ns at ss and +0.072 ns at ff; shift mode setup +5.194 ns at ss. Every port group of all four instances is within its budget; scan enable is 13.785 to 14.413 ns outside the partitions against 20.0 ns (margins 5.587 to 6.215 ns; 28.1 to 33.3 ns outside in run ``r13``). The partitions' register means are +0.036 to +0.069 ns from the top registers' mean at ss and -0.005 to +0.010 ns at ff.

Also on run ``r16``: ``make signoff-scan`` (20 chains, 37,544 flops, 2,408 random bits per chain matched), ``make signoff-floorplan`` (21 rules passed; partition utilization 0.573, top 15.4% outside the macros), ``make reset-sim``, ``make latency-sim`` (4 cycles without contention, 5 with), ``make rate-sim`` and ``make stop-sim`` passed, and ``make handoff-readback`` on the committed views equals sign-off in both modes at ss and ff at both levels.

Open and weak after run ``r16``:

- The partition's mutant bar (25 of 30 against 26), and with it the top's levels check (signoff/pending, corr_part:mutants and corr_top:levels). Met by the partition's own build of the bench (section below).
- The four nets that feed the partitions' scan_en pins are routed mostly on met1 (u_part3's: 1,906 of 2,509 um); the budget is met with more than 5.5 ns to spare.
- The ECO stage's shift-mode repair reports a repair error and goes on; none occurred in run ``r16``.
- The partition's outline has 722 um2 of room under its goal at 50.4%; a larger cell area would need the outline again.

Sign-off with the partition's own bench
---------------------------------------

The partition's sign-off ran the top's testbench with the whole top as the design under test, so the mutants check, which mutates the module, changed all four partitions at once.
Survivor 15 of the partition's all draw, data bit 21 of the feedthrough register inverted, is then inverted four times in series and the top's east port shows the right beat.
The partition's bench is now the same testbench built with ``PART_HOST`` (commit e5b0a30): one ``corr_part`` in a host of the top's own units, with lanes 1 to 3 idle, so the partition stands once and its east snapshot port is the bench's.
The cases that need the top's 16 channels run in rounds of four from a reset each, and saturation checks that every sum reached both limits; with case 15 taken out of its rounds that check failed (``BENCH FAIL``).
Without the define the top's bench gives the same run logs as before, apart from timing lines.

With the mutant of survivor 15 on, ``test=codes`` now fails at once:

.. code-block:: text

   snapshot beat 13ba0b702072d at the east port, expected 13ba0b722072d

Both levels were judged again on run ``r16``'s layouts, views and manifest, unchanged, at e5b0a30 and once more at a968196, which adds the ``start_writes`` run (``make signoff-part-run`` and ``make signoff-top-run`` in the run's checkout). The table gives the judgement at a968196:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (8238637, 73354fb)
     - After (a968196)
   * - ``corr_part`` verdict
     - SIGNOFF OPEN, 28 passed, mutants open
     - SIGNOFF PASS, 29 passed
   * - ``corr_part`` mutants, all and control draws
     - 25 of 30, 19 of 20
     - 26 of 30 (survivors 7, 14, 21 and 29), 19 of 20 (survivor 92)
   * - ``corr_part`` coverage, lines and branches
     - 99.4%, 99.4%
     - 99.39%, 99.42%
   * - ``corr_part`` bench runs
     - 49 s (loaded)
     - 39.3 s beside a CI run (32.6 s quiet)
   * - ``corr_part`` power at the workload
     - 70.572 mW
     - 70.568 mW
   * - ``corr_top`` verdict
     - SIGNOFF OPEN, 30 passed, levels open
     - SIGNOFF PASS, 31 passed
   * - ``corr_top`` mutants, all and control draws
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Every layout figure of both levels is unchanged (setup +0.094 ns and +1.989 ns at ss, hold +0.112 ns and +0.072 ns at ff, static IR drop 0.0105% and 0.566%).
The partition's second draw (``--seed 2``) with the new bench catches 26 of 30 and 19 of 20; its survivor 4 (bit 1 of the upper limit of sum 2 in channel 1) shows that the saturation rounds drive each limit at only one or two channel positions (signoff/pending, saturation_instances).
The saturation run is the longest, 17.9 s of the partition's 29.9 s, so more rounds would pass the 40 s of the bench.

The top's second draw at the same RTL left mutant 97, a code NCO's ``running`` stuck at 1 in ``hold_write`` (``u_part1`` channel 2), which delays a CODE_FREQ write to a stopped channel by one cycle.
Only a data word accepted exactly two cycles before the first sample shows it, and the disable run places such writes on channels 10 to 14 alone.
The ``start_writes`` run (commit a968196) starts every channel in turn with that write, and it catches mutant 97 (top seed 2: 22 of 30 and 15 of 20, was 22 of 30 and 14 of 20).
Measured on a quiet machine at a968196, the top's runs take 63.2 s together (saturation 29.9 s) and the partition's 32.6 s, so the top's bench is over the 40 s that signoff asks for (signoff/pending, bench_time).

.. image:: corr_part_routed.png
   :width: 400
   :alt: Routed partition of run r16

.. image:: corr_top_routed.png
   :width: 600
   :alt: Routed top of run r16
