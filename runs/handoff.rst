Hand-off views of the clean-checkout build
==========================================

The partition's hand-off views were written from its ECO database of the clean-checkout build (``make handoff-part`` in that checkout, at commit 2d35e2a with only runs/signoff.csv changed by the record of its sign-off runs, so the manifest names the commit ``2d35e2a-dirty``).
Each corner's SPEF was taken from the sign-off run of the partition, and each Liberty view was written in a session of its own.
The LEF, the three Liberty views and the six hand-off SDC files are committed under views/corr_part, and views/MANIFEST.rst lists the GDS, netlist and SPEF with their sizes and checksums.

``make handoff-sdc-check`` timed the partition with the project's SDC and with the hand-off SDC, one session for each mode, corner and SDC:

.. code-block:: text

   HANDOFF SDC PASS: 5748 slacks compared, largest difference 0.0001 ns, tolerance 0.001 ns

``make handoff-readback`` read the committed LEF and each Liberty view into fresh sessions and timed the partition's netlist, SPEF and hand-off SDC at ss and ff in both modes.
Each agreed with the partition's sign-off run (func: setup +0.179 ns at ss, hold +0.075 ns at ff, differences below 0.1 ps).
The same target failed on the top, whose views were not written, because the top is not signed off, so the top's half of ``make handoff``, its timing on the read-back views and its ``[[rebuilt]]`` entries are still to be made.
