Hand-off views
==============

Clean-checkout build
--------------------

The partition's hand-off views were written from its ECO database of the clean-checkout build (``make handoff-part`` in that checkout, at commit 2d35e2a with only runs/signoff.csv changed by the record of its sign-off runs, so the manifest names the commit ``2d35e2a-dirty``).
Each corner's SPEF was taken from the sign-off run of the partition, and each Liberty view was written in a session of its own.
The LEF, the three Liberty views and the six hand-off SDC files are committed under views/corr_part, and views/MANIFEST.rst lists the GDS, netlist and SPEF with their sizes and checksums.

``make handoff-sdc-check`` timed the partition with the project's SDC and with the hand-off SDC, one session for each mode, corner and SDC:

.. code-block:: text

   HANDOFF SDC PASS: 5748 slacks compared, largest difference 0.0001 ns, tolerance 0.001 ns

``make handoff-readback`` read the committed LEF and each Liberty view into fresh sessions and timed the partition's netlist, SPEF and hand-off SDC at ss and ff in both modes.
Each agreed with the partition's sign-off run (func: setup +0.179 ns at ss, hold +0.075 ns at ff, differences below 0.1 ps).
The same target failed on the top then, whose views were not written.

Hand-off views of run r12
-------------------------

``make signoff`` of run ``r12`` (judged at commit 457d1ae, runs/top_route.rst) wrote the views of both levels before judging them: ``make handoff-part`` from the partition's ECO database and ``make handoff-top`` from the top's, each Liberty view and each SDC in a session of its own, each corner's SPEF extracted by the project's sessions because no sign-off SPEF was newer than the database.
The partition's LEF, Liberty and SDC equal the committed ones from the clean-checkout build.
The top's LEF, three Liberty views and six SDC files were committed under views/corr_top by ``make views-commit`` in that checkout, and views/MANIFEST.rst lists the GDS, netlist and SPEF of both levels, written at 457d1ae, by ``make handoff-manifest``.
signoff/corr_top.toml now has ``[[rebuilt]]`` entries for them; ``signoff run --only rebuilt`` in that checkout passed 10 of 10 items on each level.

``make handoff-readback`` in that checkout (21:26):

.. code-block:: text

   HANDOFF READBACK PASS: LEF and Liberty of corr_part, corr_top
   HANDOFF READBACK PASS: corr_part func ss     (setup +0.179 ns, hold +0.627 ns, as sign-off)
   HANDOFF READBACK PASS: corr_part func ff, shift ss, shift ff
   FAIL corr_top func ss setup: +1.795 ns, sign-off +2.066 ns, difference -0.2713 ns, more than 0.010 ns
   HANDOFF READBACK PASS: corr_top func ff      (setup +4.140 ns, hold +0.066 ns, as sign-off)
   HANDOFF READBACK PASS: corr_top shift ss, shift ff
   handoff-readback: FAIL

The top's func-mode setup at ss is 0.271 ns worse on its hand-off files than in sign-off, while hold at ss and every figure at ff and in the shift mode agree.
The hand-off SDC at ss counts the top's port delays from ``u_cfg_router/part_cfg_data[8]$_DFFE_PP_/CLK``, the same register that sign-off's procedure picked (at ff the hand-off session picked ``u_epoch_counter/offset[6]$_SDFF_PP0_/CLK``).
Sign-off's worst func path at ss runs from ``u_part3/clk`` through the partition's ``scan_out[2]`` to the top's ``scan_out[14]`` (+2.066 ns), and the partition's hand-off Liberty at ss gives the arc from ``clk`` to ``scan_out[2]`` 0.259 ns more than the final abstract that the top's sign-off reads (5.237 against 4.978 ns at the smallest load; both views come from the same database, each written in a session of its own).
Flat timing of the same build puts that path's arrival at ``scan_out[14]`` at 11.910 ns against 11.622 ns in sign-off, so the hand-off view is within about 0.03 ns of flat timing, and the final abstract that the top's sign-off reads is about 0.29 ns short on this arc; flat timing of the bank passes (setup +0.255 ns at ss).
The final abstract is timed on the flow's own extraction of the partition (``6_final.spef`` of its ECO stage), while the hand-off views are timed on the kit's extraction rules with the kit's via resistances, as sign-off extracts; writing the abstract from the kit's extraction is the fix to try, and it changes the top's ECO inputs.
The final abstract is now extracted for each corner with the kit's rules, as the hand-off views are (commit 21efd2a).
On the views of run ``r13`` (runs/rtl_mends.rst) ``make handoff-readback`` passed at both levels, the top's func setup at ss on its hand-off files equal to sign-off's (+1.926 ns).
