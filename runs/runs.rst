Runs
====

Every run below was made on the committed sources named in its row, with the thread count pinned in the flow settings (8 for the partition, 4 for the top).
Timing is at the slow corner (ss, 100 C, 1.60 V) with 5% OCV and 0.37 ns setup uncertainty, from the flow's own parasitic estimate at the stage named, so it is not sign-off timing.
Hold is the worst hold slack over both corners.
Records of the runs that decided something are linked in the last column.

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
