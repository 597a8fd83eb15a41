Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - synthesis of the compute units
     - 2b58a2b
     - synthesis
     - -335 (0.937 ns)
     - 
     - not run
     - 
     - 
     - 45,837 (compute only)
     - 001
   * - first placement, FAx1 allowed
     - 2b58a2b
     - placement
     - -26.6
     - 
     - not run
     - 
     - 
     - 51,099
     - 002
   * - placement, COLUMNS 3
     - 251e5de
     - placement
     - +39.3
     - 0
     - not run
     - 
     - 
     - 39,840
     - 002
   * - placement, COLUMNS 4
     - 251e5de
     - placement
     - +27.0
     - 0
     - not run
     - 5 edges (trial)
     - 
     - 48,268
     - 002
   * - placement, COLUMNS 5
     - 251e5de
     - placement
     - +42.6
     - 0
     - not run
     - 
     - 
     - 56,744
     - 002
