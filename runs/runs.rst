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
     - Die area (um2)
     - Standard-cell area (um2)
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
     - 
     - 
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
     - 
     - 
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
     - 22,213
     - 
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
     - 24,608
     - 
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
     - 27,037
     - 
     - 002
   * - first full sign-off (exploratory)
     - 0fec509
     - GDS
     - +15.1
     - 0
     - +8.2
     - 
     - 0
     - 
     - 
     - 
     - 003
   * - clock tree and routing
     - a1a36f0
     - GDS
     - +12.8 (flow)
     - 0
     - +10.5 (flow)
     - 8 edges (M6)
     - 0
     - 51,631
     - 24,693
     - 7,464.8
     - 004
   * - release sign-off, base revision
     - a1a36f0 (layout d38388d)
     - GDS, sign-off
     - +27.5
     - 0
     - +9.4
     - 8 edges (M6)
     - 0
     - 51,631
     - 24,693
     - 7,464.8
     - 006
   * - worst paths of the routed base, sign-off's extraction
     - a1a36f0 (layout d38388d)
     - report
     - -4.9 (0.909 ns), +23.1 (0.937 ns)
     - -8.1 (0.909 ns)
     - +9.4
     - 
     - 
     - 51,631
     - 24,693
     - 7,464.8
     - 007
   * - ECO round 1, SLVT on the failing paths, 0.909 ns
     - a1a36f0 (ECO 32d3c47)
     - GDS, sign-off
     - +12.8
     - 0
     - +9.4
     - none (no net rerouted)
     - 0
     - 51,631
     - 24,693
     - 7,464.8
     - 008
   * - release 1.0, both revisions
     - a1a36f0 (release 8be06a9)
     - GDS, ECO, sign-off of both
     - +27.5 (base), +12.8 (ECO)
     - 0
     - +9.4
     - 8 edges (M6)
     - 0
     - 51,631
     - 24,693
     - 7,464.8
     - 009
   * - routed base timed at 0.833 ns, sign-off's extraction
     - a1a36f0 (layout d38388d)
     - report
     - -80.9 (0.833 ns)
     - -28,933.5 (0.833 ns)
     - +9.4
     - 
     - 
     - 51,631
     - 24,693
     - 7,464.8
     - 010
   * - 1.2 GHz revision, first layout, synthesis at 0.833 ns
     - a1a36f0 (layout df758ee)
     - GDS, sign-off without record
     - +13.0 (0.833 ns)
     - 0
     - +9.3
     - 29 edges (M5, M6)
     - 0
     - 52,093
     - 24,693
     - 7,510.0
     - 011
   * - flow figures against sign-off: timer setting, output budgets, IR drop
     - a1a36f0 (d0c5b74)
     - report
     - +27.4 (base), +12.8 (1.2 GHz), timer as sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 012
   * - release 1.1, all three revisions
     - a1a36f0 (release 1884783)
     - GDS, ECO, sign-off of all three
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz)
     - 8 edges (base), 29 edges (1.2 GHz)
     - 0
     - 51,631 (base), 52,093 (1.2 GHz)
     - 24,693
     - 7,464.8 (base), 7,510.0 (1.2 GHz)
     - 013
   * - stepping B, functional ECO on the 1.2 GHz database
     - cc0ed5c (stepping B's patch)
     - ECO to GDS, sign-off of mxu_1200b
     - +13.0
     - 0
     - +9.3
     - none (incremental route of 28 nets)
     - 0
     - 52,101
     - 24,693
     - 7,510.7
     - 014
   * - release 1.2, all four revisions
     - a1a36f0, stepping B cc0ed5c (release 7866141)
     - GDS, ECOs, sign-off of all four
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz, stepping B)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz, stepping B)
     - 8 edges (base), 29 edges (1.2 GHz), none (stepping B, incremental)
     - 0
     - 51,631 (base), 52,093 (1.2 GHz), 52,101 (stepping B)
     - 24,693
     - 7,464.8 (base), 7,510.0 (1.2 GHz), 7,510.7 (stepping B)
     - 015
   * - compact revision, five layout attempts at 65% starting utilization
     - a1a36f0 (layout 6b36f8d)
     - GDS, sign-off without record
     - +21.2
     - 0
     - +10.1
     - 10 edges first route, 2 after repair (attempts 1 to 4: 47, 4, 4, 1 after repair)
     - 0
     - 51,317
     - 19,110
     - 7,427.6
     - 016
   * - release 1.3, all five revisions
     - a1a36f0, stepping B cc0ed5c (release 93d8130)
     - GDS, ECOs, sign-off of all five
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz, stepping B), +21.2 (compact)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz, stepping B), +10.1 (compact)
     - 8 edges (base), 29 edges (1.2 GHz), 10 edges (compact, 2 after repair), none (stepping B, incremental)
     - 0
     - 51,631 (base), 52,093 (1.2 GHz), 52,101 (stepping B), 51,317 (compact)
     - 24,693; 19,110 (compact)
     - 7,464.8 (base), 7,510.0 (1.2 GHz), 7,510.7 (stepping B), 7,427.6 (compact)
     - 017
   * - reading of release 1.3: IR gap by stage, compact clock and wire
     - a1a36f0 (release 93d8130)
     - no layout built
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 018
   * - low-power revision, four layout attempts in the base's slot
     - a1a36f0, own netlist with clock gates on enables (layout 63f5120)
     - GDS, sign-off without record
     - +20.0
     - 0
     - +8.8
     - 14 edges first route, 2 after repair (attempts 1 to 3: 9, 16, 10 after repair)
     - 0
     - 50,767
     - 24,693
     - 7,041.0
     - 019
   * - release 1.4, all six revisions
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own (release 24e32d6)
     - GDS, ECOs, sign-off of all six
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz, stepping B), +21.2 (compact), +20.0 (low-power)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz, stepping B), +10.1 (compact), +8.8 (low-power)
     - 8 edges (base), 29 edges (1.2 GHz), 10 edges (compact, 2 after repair), 14 edges (low-power, 2 after repair), none (stepping B, incremental)
     - 0
     - 51,631 (base), 52,093 (1.2 GHz), 52,101 (stepping B), 51,317 (compact), 50,767 (low-power)
     - 24,693; 19,110 (compact)
     - 7,464.8 (base), 7,510.0 (1.2 GHz), 7,510.7 (stepping B), 7,427.6 (compact), 7,041.0 (low-power)
     - 020
   * - the grid's metal-only change on copies of release 1.4
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own (4e628f1 and before)
     - M9 and V8 change of four routed layouts, sign-off of the four
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz, stepping B)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz, stepping B)
     - none (no routing)
     - 0
     - as release 1.4
     - 24,693
     - as release 1.4
     - 021
   * - release 1.5, all six revisions
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own (release 4e628f1)
     - GDS, ECOs, the grid's metal-only change, sign-off of all six
     - +27.5 (base), +12.8 (ECO), +13.0 (1.2 GHz, stepping B), +21.2 (compact), +20.0 (low-power)
     - 0
     - +9.4 (base, ECO), +9.3 (1.2 GHz, stepping B), +10.1 (compact), +8.8 (low-power)
     - as release 1.4
     - 0
     - as release 1.4
     - 24,693; 19,110 (compact)
     - as release 1.4
     - 022
   * - release 1.5.1, all six revisions, a clean record of release 1.5
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own (release 57dc46e)
     - GDS, ECOs, the grid's metal-only change, sign-off of all six; make exit status 0
     - as release 1.5
     - 0
     - as release 1.5
     - as release 1.5
     - 0
     - as release 1.5
     - 24,693; 19,110 (compact)
     - as release 1.5
     - 023
   * - the register-file derivative, two arrangements of the result banks
     - a1a36f0, with the result bank wrapper of fb61c45
     - global route for both, GDS and sign-off for one column
     - +23.0 (sign-off); +14.0 and +10.3 at global route
     - 0
     - +6.9
     - 4 edges after repair (10 before)
     - 0
     - 45,759 synthesized, 52,678 routed
     - 24,693
     - 7,534.0
     - 024
   * - release 1.6, all seven revisions, the register-file derivative added
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own, derivative with the wrapper of fb61c45 (release e315f2f)
     - GDS, ECOs, the grid's metal-only change, sign-off of all seven; make exit status 0
     - as release 1.5; +23.0 (derivative)
     - 0
     - as release 1.5; +6.9 (derivative)
     - as release 1.5; 4 edges after repair (derivative)
     - 0
     - as release 1.5; 45,759 synthesized (derivative)
     - 24,693; 19,110 (compact)
     - as release 1.5; 7,534.0 (derivative)
     - 025
   * - the register-file derivative signed off under its own limits, with the read testbench
     - a1a36f0, derivative with the wrapper of fb61c45 (configuration of b1d39fc)
     - sign-off of the released layout, power and IR judged; SIGNOFF PASS
     - +23.0
     - 0
     - +6.9
     - 4 edges after repair (10 before)
     - 0
     - 45,759 synthesized, 52,678 routed
     - 24,693
     - 7,534.0
     - 026
   * - release 1.6.1, all seven revisions, the derivative signed off under its own limits
     - a1a36f0, stepping B cc0ed5c, low-power netlist of its own, derivative with the wrapper of fb61c45 (release b970cd0)
     - GDS, ECOs, the grid's metal-only change, sign-off of all seven; make exit status 0
     - as release 1.6
     - 0
     - as release 1.6
     - as release 1.6
     - 0
     - as release 1.6
     - 24,693; 19,110 (compact)
     - as release 1.6
     - 027
   * - release 1.7, all seven revisions laid out anew from the mended RTL, the slot's strap pairs in the grid
     - 75424dd (the reset mend), stepping B's patch regenerated against it, release 40c35bd
     - GDS, ECOs, sign-off of all seven; make stopped once on the compact's listed IR miss and its sign-off step ran by hand
     - +17.7 (base), +12.2 (ECO), +21.8 (1.2 GHz)
     - 0
     - +9.3 (base), +8.6 (1.2 GHz)
     - see the record
     - 0
     - 50,736 (base), 51,935 (1.2 GHz)
     - 24,693; 18,961 (compact)
     - 7,451.0 (base)
     - 028
   * - release 1.7.1, release 1.7 signed off by one make signoff
     - 75424dd, stepping B's patch of 40c35bd, release 17b6b1a
     - GDS, ECOs, sign-off of all seven; make exit status 0
     - as release 1.7
     - 0
     - as release 1.7
     - as release 1.7
     - 0
     - as release 1.7
     - 24,693; 18,961 (compact)
     - as release 1.7
     - 029
