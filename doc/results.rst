Lavender-MXU results
====================

Lavender-MXU is one tile of an inference accelerator's matrix unit, a
dual-sparse INT8 matrix product on an array of 8 lanes by 4 columns with 16
SRAM macros, built as one flat block in the ASAP7 kit. It ships in seven
revisions. Six of them have the same outline, pins and bump map, so each
drops into the same slot of the array, and five of those also the same macro
placement:

* The base runs at 1.067 GHz (0.937 ns).
* The ECO revision runs at 1.1 GHz (0.909 ns), by a timing ECO on the base's
  routed database.
* The 1.2 GHz revision (0.833 ns) is synthesized and laid out anew from the
  frozen RTL in the base's outline and pins.
* Stepping B of the 1.2 GHz revision changes what software sees by a
  functional ECO on that revision's routed database. Opcode 00 is a NOP
  fence, unmapped APB offsets are refused, and ``CONFIG`` gives the stepping.
* The low-power revision runs the base's function at 1.067 GHz with 11.07 mW
  of cell power on the workload against the base's 12.81 mW, from a netlist
  with clock gates on register enables and a layout made for power, with an
  M9 strap pair under each bump column that the base's mesh misses.
* The register-file derivative runs the base's function at 1.067 GHz with
  its four result banks on the 1R1W register file, the operand value banks'
  macro, for a part whose memory list has no single-port SRAM. Its result
  banks stand in one column in the east band.

From release 1.5 the base, ECO, 1.2 GHz and stepping B layouts carry the same
two strap pairs, with their supply pins and V8 vias, by a change of the M9
and V8 masks alone (the grid's metal-only change), so all five slot
revisions present one M9 power pattern and every bump of the slot's map lies
over a strap of its own rail.

The seventh, compact revision lays out the base's function at 1.067 GHz in a
138.24 um square (19,110 um2, 22.6% below the base's 24,693 um2) at 65%
starting utilization, with pins in the base's order and a bump map and grid
of its own, for a smaller die. It does not fit the base's slot.

This page holds every figure of the seven revisions, how each is measured and
what is still open. A figure names the run that made it. SRAM timing, power
and IR drop rest on the kit's typical-only SRAM views and are estimates.
"Sign-off" names a check of the sign-off command. The other figures come from
the project's own scripts, and their make target is given.

Releases
--------

Release 1.6.1 is commit b970cd0, recorded in the commit that adds run 027.
It is release 1.6 with the register-file derivative signed off under its own
locked limits (R28) and the read testbench counted in its coverage and
mutants (R29), with no change to the RTL, flow or layouts. ``make signoff``
in a clean checkout of b970cd0 exited with status 0 after 130 minutes, with
SIGNOFF PASS on the derivative (power 32.26 mW, IR drop 2.57% VDD and 1.97%
VSS, mutants 30 of 30), the other six verdicts and the metal-only frozen
reads of release 1.6, and all eleven DEFs byte for byte those of run 025
(run 027).

Release 1.6 is commit e315f2f, recorded in the commit that adds run 025. It
adds the register-file derivative (run 024) to the six revisions of release
1.5.1, with no change to their RTL, flow, layouts or checks. ``make signoff``
in a clean checkout of e315f2f exited with status 0 after 144 minutes. It
gave the six verdicts of release 1.5.1 and the same metal-only frozen reads,
and SIGNOFF OPEN on the derivative, on its power and IR checks alone: both stop
on the locked limits' power for the single-port SRAM, which the derivative
does not have, and stand as 'tool:' rows. All eleven DEFs are byte for byte
those of runs 022 and 024, and runs/signoff.csv keeps its rows and gains the
derivative's (run 025).

Release 1.5 is commit 4e628f1, recorded in the commit that adds run 022. It
adds
the grid's metal-only change to the base, ECO, 1.2 GHz and stepping B layouts
(section `The grid's metal-only change`_); the compact and low-power layouts
and the four start layouts stay byte for byte those of release 1.4.
``make signoff`` in a clean checkout of 4e628f1 gave SIGNOFF PASS on five
configurations and SIGNOFF OPEN on the base's, on the frozen check's tool row
alone, with every project check passing; the make exited with status 2 at
its last report (the slack into stepping B's changed compare points), whose
rule named a wrong folder. Commit 83a42bd mends that rule, and the report
then passed on the same build (run 022).

Release 1.5.1 is commit 57dc46e, release 1.5 with that rule mended and no
other change to the flow, the layouts or the checks. ``make signoff`` in a
clean checkout of it exited with status 0, with the same six verdicts, the
same metal-only frozen reads and all ten DEFs byte for byte those of run 022
(run 023).

Release 1.4 is commit 24e32d6, recorded in the commit that adds run 020. It
adds the low-power revision. ``make signoff`` in a clean checkout of that
commit rebuilt all six revisions and gave SIGNOFF PASS on every
configuration, with the project's own scripts passing on each, the five
layouts of release 1.3 byte for byte the same and the low-power layout that
of run 019's fourth attempt (release run 020). Release 1.3 is commit 93d8130,
recorded in commit d79b175 (release run 017).

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Sign-off configuration
     - Figures from
   * - Base
     - 1.067 GHz (0.937 ns)
     - signoff/mxu.toml
     - run 009
   * - ECO
     - 1.1 GHz (0.909 ns)
     - signoff/mxu_eco.toml
     - run 009
   * - 1.2 GHz
     - 1.2 GHz (0.833 ns)
     - signoff/mxu_1200.toml
     - run 013
   * - 1.2 GHz, stepping B
     - 1.2 GHz (0.833 ns)
     - signoff/mxu_1200b.toml
     - runs 014 and 015
   * - Compact
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_compact.toml
     - run 016
   * - Low-power
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_lowpower.toml
     - run 019
   * - Register-file derivative
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_regfile.toml
     - runs 024 and 026

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Revisions signed off
   * - 1.0
     - 8be06a9
     - 009
     - base, ECO
   * - 1.1
     - 1884783
     - 013
     - base, ECO, 1.2 GHz
   * - 1.2
     - 7866141
     - 015
     - base, ECO, 1.2 GHz, stepping B
   * - 1.3
     - 93d8130
     - 017
     - all five
   * - 1.4
     - 24e32d6
     - 020
     - all six
   * - 1.5
     - 4e628f1
     - 022
     - all six, the four slot layouts with the grid's metal-only change
   * - 1.5.1
     - 57dc46e
     - 023
     - all six, as release 1.5
   * - 1.6
     - e315f2f
     - 025
     - all seven: the six of release 1.5.1 and the register-file derivative (OPEN on its two tool rows)
   * - 1.6.1
     - b970cd0
     - 027
     - all seven, the register-file derivative signed off under its own limits

The four layouts of release 1.2 are byte for byte the same in release 1.3,
as are those of releases 1.1 and 1.0 that they hold.

The README shows the low-power revision's routed layout, and the compact
revision's is in doc/images/layout_compact.png. The 1.2 GHz
revision's is in doc/images/layout_1200.png, which stepping B keeps with nine
cells added (doc/images/stepping_b_changes.png), and the ECO revision's is in
doc/images/layout_eco.png.

Base revision, 1.067 GHz
------------------------

Figures from release run 009 (``make signoff`` in a clean checkout of
8be06a9, RTL frozen at a1a36f0). Its layout is byte for byte that of release
run 006, and release runs 013 (commit 1884783), 015 (commit 7866141) and 017
(commit 93d8130) gave the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +27.5 ps (func), +297.8 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.4 ps (FF), +31.5 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, SS
     - at most 350 ps
     - 259.6 ps at registers, 308.3 ps at SRAM clock pins
     - ``make clock_report``
   * - Clock skew, SS
     - none set
     - 24.0 ps late to late
     - ``make clock_report``
   * - SLVT share of cells
     - at most 32%
     - 3.8%
     - ``make utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.46%, VSS 2.00%
     - sign-off, ``ir`` (bumps as in signoff/mxu_slot_bumps.toml)
   * - Die area, 50% starting utilization in a square outline
     - at most 24,700 um2
     - 24,693 um2 (157.14 um square), 50.1% at the floorplan, 52.4% routed
     - sign-off, ``goals``; ``make check_floorplan``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,619 synthesized, 51,631 routed
     - sign-off, ``size``, ``placement``
   * - Dense K=256 tile
     - at most 256 cycles
     - 256
     - sign-off, ``goals`` (testbench ``dense``)
   * - K=256 at 50% density, slowest tile
     - at most 160 cycles
     - 134
     - sign-off, ``goals`` (testbench ``workload``)
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Scan shift, all 11 chains
     - pattern through every chain
     - pass, 727/726 flops on clk, 57 on pclk
     - ``make scan``
   * - Control outputs after reset
     - no X
     - pass (RTL and netlist)
     - ``make xcheck``
   * - Power on the workload
     - none set
     - 30.4 mW
     - sign-off, ``power``

ECO revision, 1.1 GHz
---------------------

Figures from release run 009, the same as those of run 008, which records
ECO round 1 (eco/round1.tcl) on the routed base, and of release runs 013
(commit 1884783), 015 (commit 7866141) and 017 (commit 93d8130).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +12.8 ps (func), +297.8 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.4 ps (FF), +31.5 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.909 ns
     - 0.909 ns
     - sign-off, ``goals``
   * - Clock insertion delay, SS
     - at most 350 ps, no longer than the base's
     - 259.6 ps at registers, 308.3 ps at SRAM clock pins, as the base
     - ``make eco_clock_report``
   * - Clock insertion delay, FF
     - at most 350 ps, no longer than the base's
     - 158.0 ps at registers, 184.4 ps at SRAM clock pins, as the base
     - ``make eco_clock_report``
   * - Clock skew, SS
     - none set
     - 24.0 ps late to late, as the base
     - ``make eco_clock_report``
   * - SLVT share of cells
     - at most 32%
     - 4.7%
     - ``make eco_utilization``
   * - ECO-changed instances
     - at most 3% of the base's
     - 422 of 51,631 standard cells (0.82%), all threshold swaps; fill and taps unchanged
     - ``make eco_count``
   * - Frozen: function, outline, macros, pins, clock tree
     - unchanged
     - 0 changes in ports, logic, clock_tree, pins, pin_order and outline
     - sign-off, ``frozen``
   * - Equivalence with the frozen RTL
     - proved
     - round 1's and the final netlist proved; sign-off's equiv and rtl pass
     - ``make eco_equivalence``; sign-off, ``equiv``, ``rtl``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.48%, VSS 2.02%
     - sign-off, ``ir``
   * - Die area
     - at most 24,700 um2
     - 24,693 um2
     - sign-off, ``goals``
   * - Throughput, dense and 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass on the ECO's routed netlist
     - ``make eco_scan_xcheck``
   * - Power on the workload at 0.909 ns
     - none set
     - 30.9 mW
     - sign-off, ``power``

1.2 GHz revision
----------------

Figures from release run 013 (``make signoff`` in a clean checkout of
1884783, RTL frozen at a1a36f0), whose layout is byte for byte that of run
011, the first layout of this revision. Release runs 015 (commit 7866141) and
017 (commit 93d8130) gave the same layout and figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +13.0 ps (func), +220.3 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.3 ps (FF), +26.3 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.833 ns
     - 0.833 ns
     - sign-off, ``goals``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 278.4 ps at registers, 322.8 ps at SRAM clock pins; TT 204.1 and 239.4 ps; FF 165.8 and 192.2 ps
     - ``make REVISION=1200 clock_report``
   * - Clock skew, every corner
     - port registers within 5% of the period (41.7 ps) of their mean
     - late to late 33.8 ps (SS), 22.6 ps (TT), 20.8 ps (FF); port registers within 11.6 ps (SS)
     - ``make REVISION=1200 clock_report``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 7.8% (LVT 20.9%, RVT 71.3%)
     - ``make REVISION=1200 utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.56%, VSS 2.04%
     - sign-off, ``ir``
   * - Same slot as the base: outline, core, macros, pins
     - unchanged
     - 0 changes in ports, pins, pin_order and outline; outline, core, 16 macros and 444 signal pins as the base
     - sign-off, ``frozen``; ``make REVISION=1200 check_slot``
   * - Die area, 50% starting utilization in a square outline
     - at most 24,700 um2
     - 24,693 um2 (157.14 um square, the base's), 50.0% at the floorplan, 52.6% routed
     - sign-off, ``goals``, ``placement``; ``make REVISION=1200 check_floorplan``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,373 synthesized, 52,093 routed
     - sign-off, ``size``, ``placement``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the frozen RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass
     - ``make revision_1200_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass on the routed netlist
     - ``make revision_1200_scripts``
   * - Supply points on the bump map
     - as the base
     - pass
     - ``make REVISION=1200 check_bumps``
   * - Power on the workload at 0.833 ns
     - none set
     - 32.4 mW
     - sign-off, ``power``

1.2 GHz revision, stepping B
----------------------------

Figures from run 014 (commit cc0ed5c, with the run's own scripts added by
the following commits), a functional ECO on the routed database of the
1.2 GHz revision as released in 1.1, and from release runs 015 (``make
signoff`` in a clean checkout of 7866141) and 017 (commit 93d8130), which
gave the same layout and figures. Stepping B's RTL is frozen at cc0ed5c, the
commit of its patch. Its routed utilization is 52.6% of the core (run 015).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +13.0 ps (func), +216.3 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.3 ps (FF), +26.3 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.833 ns
     - 0.833 ns
     - sign-off, ``goals``
   * - Clock insertion delay, every corner
     - at most 350 ps, equal to the 1.2 GHz revision's
     - SS 278.5 ps at registers, 322.8 ps at SRAM clock pins; TT 204.1 and 239.4 ps; FF 165.8 and 192.2 ps; within 0.1 ps of the 1.2 GHz revision
     - ``make REVISION=1200b stepping_b_clock``
   * - Clock skew, every corner
     - port registers within 41.7 ps of their mean; equal to the 1.2 GHz revision's
     - late to late 33.8 ps (SS), 22.6 ps (TT), 20.8 ps (FF), as released; port registers within 11.6 ps (SS)
     - ``make REVISION=1200b stepping_b_clock``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 7.8%
     - ``make REVISION=1200b stepping_b_utilization``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.56%, VSS 2.04%
     - sign-off, ``ir``
   * - Frozen against the released 1.2 GHz layout: ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes, with the removed tie cell of ``apb_prdata[24]`` as the one listed exception
     - sign-off, ``frozen``
   * - ECO changes
     - changed cones only, no start cell moved
     - 9 cells added, 1 removed, 0 resized, 0 moved, 10 pins reconnected; 13 fill and decap cells removed and 21 added; 28 nets routed again, all touched ones, 0 untouched
     - ``make REVISION=1200b stepping_b_layout_count``
   * - Equivalence with stepping B's RTL
     - proved
     - routed netlist proved; sign-off's equiv (routed against synthesized) and rtl pass
     - ``make REVISION=1200b stepping_b_checks``; sign-off, ``equiv``, ``rtl``
   * - Compare points against the released netlist
     - only those the change must alter
     - 217 of 32,013 differ, each in the list eco/stepping_b/changed_points.txt
     - ``make REVISION=1200b stepping_b_changed_points``
   * - Same slot as the base
     - unchanged
     - outline, core, 16 macros and 444 signal pins as the base; supply points on the bump map
     - ``make REVISION=1200b check_slot check_bumps``
   * - Die area
     - at most 24,700 um2
     - 24,693 um2
     - sign-off, ``goals``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,158 synthesized, 52,101 routed
     - sign-off, ``size``, ``placement``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.7%, 99.5%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass on the routed netlist
     - ``make REVISION=1200b stepping_b_checks``
   * - Power on the workload at 0.833 ns
     - none set
     - 32.4 mW
     - sign-off, ``power``

Compact revision, 1.067 GHz
---------------------------

Figures from run 016, attempt 5 (the layout of commit 6b36f8d, RTL frozen at
a1a36f0, the base's synthesized netlist), and from release run 017 (``make
signoff`` in a clean checkout of 93d8130), which gave the same layout and
figures. Against the base, the die is 19,110 um2 against 24,693 um2 (22.6%
smaller) and the workload takes 30.45 mW against 30.41 mW (estimates). Run
017 holds the full comparison with the base, whose hold buffers (2,697) and
global-route edges over capacity after repair (4) it gives.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +21.2 ps (func), +304.0 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +10.1 ps (FF), +27.2 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 293.7 ps at registers, 327.3 ps at SRAM clock pins; TT 215.5 and 239.3 ps; FF 171.1 and 189.9 ps
     - ``make REVISION=compact clock_report``
   * - Clock skew, every corner
     - port registers within 5% of the period (46.9 ps) of their mean
     - late to late 31.8 ps (SS), 22.6 ps (TT), 19.2 ps (FF); port registers within 6.8 ps (SS)
     - ``make REVISION=compact clock_report``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 3.8% (LVT 15.7%, RVT 80.5%)
     - ``make REVISION=compact utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.69%, VSS 2.38% (bumps in signoff/mxu_compact.toml); the flow at placement 2.25% and 2.04%, and 2.31% and 2.12% with the bump map moved by 25 um
     - sign-off, ``ir``; ``make REVISION=compact ir_place``
   * - Die area, 65% starting utilization in a square outline
     - at most 19,300 um2
     - 19,110 um2 (138.24 um square), 65.1% at the floorplan, 68.0% routed
     - sign-off, ``goals``; ``make REVISION=compact check_floorplan``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,619 synthesized (the base's netlist), 51,317 routed
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - fewer than the base's 2,697
     - 2,220 (188.6 um2): 220 on scan shift paths (base 816), 929 register to macro (865), 0 macro to register (0), 1,071 other (1,016)
     - ``make REVISION=compact hold_buffers``
   * - Global route after repair
     - no more edges over capacity than the base's 4
     - 2, each one track, traced to their nets (run 016)
     - the flow's log, ``scripts/trace_overflow.tcl``
   * - Pins: fill west, drain east, command and APB north, none south
     - the base's order on each edge
     - 444 signal pins, in the base's order
     - ``make REVISION=compact check_floorplan``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the frozen RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass
     - ``make REVISION=compact compact_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass on the routed netlist
     - ``make REVISION=compact compact_scripts``
   * - Supply points on the bump map
     - as the compact bump map
     - pass
     - ``make REVISION=compact check_bumps``
   * - Power on the workload
     - none set
     - 30.4 mW
     - sign-off, ``power``

The block is flat, so there is no flat timing across a hierarchy to check.

Low-power revision, 1.067 GHz
-----------------------------

Figures from run 019, attempt 4 (the settings of commit 63f5120, RTL frozen at
a1a36f0, the revision's own netlist with clock gates on register enables),
read with the full sign-off run on that layout and the project's own scripts.
Against the base, the cells take 11.07 mW on the workload against 12.81 mW
(13.6% less) and the whole block 28.7 mW against 30.4 mW (estimates). Run 019
gives the breakdown by class against the base's and the three attempts
before.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Cell power on the workload (power less the macros' assumed 17.6 mW)
     - at most 11.5 mW
     - 11.07 mW: clock 1.95, sequential 3.79, combinational 5.29 mW; leakage 0.20 mW
     - sign-off, ``power`` and ``goals``; ``make power_breakdown``
   * - Setup at SS, every mode
     - no negative slack
     - +20.0 ps (func), +161.5 ps (shift); the flow's routed +13.0 ps, at least 10 ps
     - sign-off, ``slack``; the flow's final report
   * - Hold at SS and FF, every mode
     - no negative slack
     - +8.8 ps (FF), +35.4 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 285.0 ps at registers, 289.7 ps at SRAM clock pins; TT 202.9 and 204.5 ps; FF 157.6 and 157.5 ps
     - ``make REVISION=lowpower clock_report``
   * - Clock skew, every corner
     - at most 46.9 ps late to late; port registers within 46.9 ps of their mean
     - 38.1 ps (SS), 29.7 ps (TT), 26.5 ps (FF); port registers within 16.0 ps (SS)
     - ``make REVISION=lowpower clock_report``; sign-off, ``clocks``
   * - Clock slew at TT
     - at most 60 ps
     - 47.0 ps at register clock pins (sign-off); 57.6 ps at an SRAM read clock pin (the flow)
     - sign-off, ``clocks``; ``make REVISION=lowpower clock_report``
   * - SLVT share of cells
     - at most 32%
     - 2.2% (LVT 16.6%, RVT 81.2%)
     - ``make REVISION=lowpower utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.41%, VSS 2.07% (bumps now in signoff/mxu_slot_straps.toml); the flow 2.24% and 1.72% at placement (2.20% and 1.83% with the map moved by 25 um), 2.16% and 1.83% routed
     - sign-off, ``ir``; ``make REVISION=lowpower ir_place ir_route``
   * - M9 straps under the bump columns
     - every column of each rail over a strap of its rail
     - 9 straps each, VSS columns at 6.16, 49.36, 92.56 and 150.0 um, VDD at 30.36, 73.56 and 125.0 um
     - ``make REVISION=lowpower check_straps``
   * - Slot: outline, core, macros, pins
     - the base's
     - 0 changes against the routed base
     - sign-off, ``frozen``; ``make REVISION=lowpower check_slot``
   * - Utilization
     - 50% starting
     - 50.0% at the floorplan, 50.6% routed
     - ``make REVISION=lowpower check_floorplan``, ``utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,576 synthesized, 50,767 routed; 194 clock gates
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - none set
     - 1,814 (150.6 um2): 247 on scan shift paths (base 816), 507 register to macro (865), 0 macro to register (0), 1,060 other (1,016)
     - ``make REVISION=lowpower hold_buffers``
   * - Global route after repair
     - none set
     - 2 edges over capacity (base 4), each one track, 14 before repair (base 8)
     - the flow's log, ``scripts/trace_overflow.tcl``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged, 26,114 markers, 52 of 256 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the frozen RTL
     - proved
     - synthesized netlist proved (scan_en at 0); routed netlist proved; sign-off's equiv and rtl pass, 1,356 of 24,181 compare points on random cycles
     - ``make REVISION=lowpower lowpower_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass, with the 25 new gates' test enables on ``scan_en``
     - ``make REVISION=lowpower lowpower_scripts``
   * - Views
     - the view check passes
     - 14 checks pass, and fail on an abstract without ``drain_valid`` and one without ``VSS``
     - ``make handoff_lowpower``, ``handoff_check_fails``

Register-file derivative, 1.067 GHz
-----------------------------------

Figures from run 024 (the settings of commit c7fbb66, the released RTL with
the register-file result bank wrapper, 8 threads), read with the full
sign-off run on that layout and the project's own scripts. Power, IR drop
and mutants come from run 026, sign-off of the same layout under the
derivative's own limits with the read testbench counted. Figures that touch
the macros are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +23.0 ps (func), +284.1 ps (shift); the flow's routed +18.3 ps
     - sign-off, ``slack``; the flow's final report
   * - Hold at SS and FF, every mode
     - no negative slack
     - +6.9 ps (FF, shift), +7.6 ps (FF, func), +28.8 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 280.4 ps at registers, 325.5 ps at SRAM clock pins; TT 204.9 and 238.2 ps; FF 165.0 and 190.6 ps
     - ``make REVISION=regfile clock_report``
   * - Clock skew, every corner; port registers
     - none set; port registers within 46.9 ps of their mean
     - 41.0 ps (SS), 28.7 ps (TT), 24.2 ps (FF); port registers within 12.3 ps (SS)
     - ``make REVISION=regfile clock_report``; sign-off, ``clocks``
   * - Clock slew at TT
     - at most 60 ps, SRAM clock pins included
     - 30.6 ps at register clock pins (sign-off); 56.6 ps at an SRAM clock pin on sign-off's parasitics
     - sign-off, ``clocks``; ``make sram_clock_slew``
   * - SLVT share of cells
     - at most 32%
     - 4.0% (LVT 16.5%, RVT 79.5%)
     - ``make REVISION=regfile utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - 2.57% VDD, 1.97% VSS at the slot's supply points, leaving the top 0.43 and 1.03 points (run 026); the flow 2.42% and 2.23% at placement, 2.07% and 2.28% routed
     - sign-off, ``ir``; ``make REVISION=regfile ir_place ir_route``
   * - Power on the workload
     - none set
     - 32.26 mW at SS (base 30.41 mW): the macros' assumed 19.2 mW and 13.06 mW of cells (clock 2.80, sequential 4.22, logic 6.00 mW) (run 026)
     - sign-off, ``power``; ``make power_breakdown SIGNOFF_DIR=build/signoff/mxu_regfile``
   * - M9 straps and pattern
     - the slot's, nine straps and pins per rail
     - 9 straps each under every bump column; 198 M9 and V8 shapes as the five slot layouts
     - ``make REVISION=regfile check_straps regfile_pattern``
   * - Slot: outline, core, operand banks, pins
     - the base's
     - 0 changes against the routed base; result banks as in regfile/result_banks.txt
     - sign-off, ``frozen``; ``make REVISION=regfile check_slot``
   * - Result banks
     - R0, pins facing west; every M4 supply bar joined to M5
     - one column at x 136.674 um; 132 vias per rail and bank, on all 44 bars
     - ``make REVISION=regfile check_floorplan regfile_supply_vias``
   * - Utilization
     - 50% starting
     - 48.8% at the floorplan, a listed miss; 51.4% routed
     - ``make REVISION=regfile check_floorplan``, ``utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,759 synthesized, 52,678 routed
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - none set
     - 3,385 (292.4 um2): 659 on scan shift paths, 1,408 register to macro (1,200 at the result banks), 1,318 other
     - ``make REVISION=regfile hold_buffers regfile_banks``
   * - Global route after repair
     - none set
     - 4 edges over capacity (base 4), 10 before repair
     - the flow's log
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged, 26,288 markers, 52 of 256 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20 with the read testbench, 29 of 30 by the locked bench alone (run 026)
     - sign-off, ``coverage``, ``mutants``
   * - Wrapper against the released wrapper
     - proved
     - 8,256 pairs proven by induction from equal memories, in about 4 s; fails with the enables swapped and with the read enable inverted
     - ``make wrapper_proof wrapper_proof_fails wrapper_proof_fails_read_enable``
   * - Sources against the released ones
     - one file changed
     - 1 of 19 files differs, every other key equal
     - ``make regfile_sources regfile_sources_fails``
   * - Equivalence with the derivative's RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass, 1,349 of 24,469 compare points on random cycles
     - ``make REVISION=regfile regfile_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass
     - ``make REVISION=regfile regfile_scripts``
   * - Views
     - the view check passes
     - 16 checks pass, nine M9 supply pins per rail; fails on an abstract without ``drain_data[127]`` and one without ``VDD``
     - ``make handoff_regfile``, ``handoff_check_fails``

The grid's metal-only change
----------------------------

Release 1.5 gives the base, ECO, 1.2 GHz and stepping B layouts the
low-power grid's two M9 strap pairs (VSS 122.4 / VDD 125.0 um, VSS 150.0 /
VDD 152.6 um), each strap a special wire and pin shapes of its supply
terminal, with 28 V8 vias to the M8 straps of its own net (specification,
section The grid's metal-only change in the base's slot). Figures from run
021, on copies of the release 1.4 layouts; release run 022 repeats them from
a clean checkout.

.. list-table:: Against release 1.4 (sign-off on the start and on the changed layout)
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 1.2 GHz
     - Stepping B
   * - Frozen, metal-only table (sign-off)
     - 21 of 22 items pass; layer/M8 open (tool row)
     - the same (mxu_eco_metal)
     - the same (mxu_1200_metal)
     - the same (mxu_1200b_metal)
   * - Verdict of the full sign-off
     - SIGNOFF OPEN, on the frozen item alone
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - IR drop VDD / VSS, supply points at the pads (estimate)
     - 2.47% / 2.02%
     - 2.49% / 2.05%
     - 2.57% / 2.05%
     - 2.57% / 2.05%
   * - Release 1.4, fed as if a wire above M9 reached the straps
     - 2.46% / 2.00%
     - 2.48% / 2.02%
     - 2.56% / 2.04%
     - 2.56% / 2.04%
   * - Left to the top of 3%, VDD / VSS
     - 0.53 / 0.98 points
     - 0.51 / 0.95 points
     - 0.43 / 0.95 points
     - 0.43 / 0.95 points
   * - Setup at SS, func (release 1.4)
     - +27.46 ps (+27.46)
     - +12.79 ps (+12.79)
     - +13.01 ps (+12.97)
     - +13.01 ps (+12.97)
   * - Hold, worst corner (release 1.4)
     - +9.44 ps (+9.44)
     - +9.44 ps (+9.44)
     - +9.35 ps (+9.35)
     - +9.32 ps (+9.32)
   * - Port registers from their mean at SS
     - 9.82 ps (9.87)
     - 9.82 ps (9.87)
     - 11.65 ps (11.66)
     - 11.65 ps (11.66)
   * - Insertion and skew at SS, TT and FF (project script)
     - each within 0.1 ps of release 1.4's
     - the same
     - the same
     - the same
   * - Timing models against release 1.4's
     - at most 1.72 ps, 0.29 fF
     - at most 1.72 ps, 0.29 fF
     - at most 1.20 ps, 0.13 fF
     - at most 1.20 ps, 0.13 fF
   * - Nets whose sign-off parasitics changed
     - 305, at most +0.18 fF (+3.7%)
     - 305, the same
     - 235, at most +0.16 fF (+2.0%)
     - 235, the same
   * - DRC (sign-off)
     - clean
     - clean
     - clean
     - clean

Every other setup and hold figure, per mode and corner, is the start's to
0.01 ps, but setup at FF and TT in the 1.2 GHz layouts (the 1.2 GHz
revision's TT from +144.6 to +143.5 ps and FF from +196.0 to +197.0 ps,
stepping B's FF from +195.7 to +196.0 ps) and at SS (+0.04 ps in both), where
the wires beneath the new straps gained a little capacitance. Power is unchanged. The plan expected the 1.2 GHz revision near
2.66% on VDD and 2.24% on VSS; it reads 2.57% and 2.05%, because the worst
points of both rails lie in the west band's channels, far from the two
columns whose supply points moved.

.. image:: images/grid_base.png
   :width: 400
   :alt: M8 and M9 supply straps of the base with the grid's metal-only change

The picture (``make grid_image``) shows the base's M8 (horizontal) and M9
(vertical) supply straps with the change, over the macros' outlines: nine M9
pairs, the two added ones at 122.4 / 125.0 um and 150.0 / 152.6 um in the
east (run 021).

Checks of the change, each also run on a bad input (``make grid_checks``):
the strap check with supply pins (9 straps and 9 pins per rail on each
changed layout); the bump check, start layouts with the old points and
changed layouts with the new; the DEF comparison of start and changed
layout (components, nets, signal pins, vias and every shape from M1 to M8 the
same, 2 M9 straps, 6 M9 pin shapes and 14 V8 vias added per rail, each via
landing within an M8 and an M9 strap of its net); the five slot layouts' M9
and V8 supply shapes and pins, identical; insertion and skew; the timing
models. ``make handoff`` gives 9 of 9 straps per rail in each abstract, and
the view check's ``lef-straps`` item fails on a changed layout whose new
strap lost its pin.

DRC windows: sign-off's DRC draws 52 of the die's 256 windows. In the base's
run, 6 cover the pair at 122.4 / 125.0 um (5 with V8 cuts) and none the pair
at 150.0 / 152.6 um; two further draws (``--seed 1`` and ``--seed 2``)
covered the second pair in one window each, without its V8 vias, and a
fourth (``--seed 4``) in windows 39 and 40 with their V8 cuts; all passed
(run 021). ``make grid_drc_windows`` lists the windows of each revision's
run.

SRAM clock slew
---------------

Sign-off's clock check reads the slew at register clock pins (60 ps at TT).
The clock report with sign-off's own extraction (``make sram_clock_slew``)
also reads every clock input of the SRAMs, read and write:

.. list-table:: Clock slew at the worst pin, sign-off's parasitics
   :header-rows: 1

   * - Revision
     - TT, SRAM clock pins
     - TT, registers
     - SS, SRAM clock pins
     - Run
   * - Base, ECO
     - 57.0 ps (a read clock pin; write clock pins at most 56.3 ps)
     - 30.2 ps
     - 84.4 ps
     - 021
   * - 1.2 GHz, stepping B
     - 56.9 ps
     - 31.1 ps
     - 84.3 ps
     - 021
   * - Compact
     - 56.5 ps (a write clock pin)
     - 32.0 ps
     - 83.9 ps
     - 022
   * - Low-power
     - 57.7 ps (a read clock pin)
     - 47.0 ps
     - 85.2 ps
     - 022

No SRAM clock pin is over 60 ps at TT; the worst, the low-power revision's,
stands 2.3 ps under the bar. The flow's own figures (57.0 ps in the base,
57.6 ps in the low-power revision) agree with these to 0.1 ps. Release run
022 gave the same figures for the base, ECO, 1.2 GHz and stepping B.

How the figures are measured
----------------------------

The sign-off command makes every check that it lists (``signoff help
checks``), and the project writes none of them. Only its SIGNOFF PASS counts
as signed off. The project's own scripts measure what it does not:

* utilization and Vt shares (scripts/report_utilization.tcl)
* the floorplan and routing targets, routing layers included
  (scripts/check_floorplan.tcl)
* every endpoint constrained and every constraint matched in the flow
  (scripts/check_constraints.tcl)
* clock insertion delay and skew (scripts/report_clock.tcl, and
  scripts/compare_clock.py for the ECO against the base)
* the ECO's changed instances (scripts/count_eco_changes.py)
* the bump map (scripts/check_bumps.py)
* hold buffers by class (scripts/report_hold_buffers.tcl)
* the flow's IR drop at the bumps (scripts/report_ir.tcl)
* the operand band's channels and M6 crossings (scripts/report_band.py)
* the 1.2 GHz revision's outline, macros and pins against the base
  (scripts/check_slot.py)
* stepping B's compare points by simulation (scripts/compare_points.py) and
  its layout changes (scripts/count_layout_changes.py)
* the hand-off views (scripts/check_views.tcl)
* the scan shift through every chain (tests/scan/) and the four-state check
  after reset (tests/xcheck/)

The make targets below rebuild the layouts and run these scripts.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check``
     - The test command, as CI runs it: locked limits, RTL, testbench, coverage and mutants, for the released RTL and for stepping B's patched copies; the flow through placement with its floorplan and constraint checks, each also run on a bad input; equivalence of the placed netlist with the RTL; the four-state and scan shift runs; and the sign-off command's early checks on the placed layout; then the compact revision's floorplan and placement with its utilization, floorplan, constraint and IR checks, their failing cases, and its early checks (``make REVISION=compact compact_check``); the low-power revision's floorplan with its strap check and failing case (``make REVISION=lowpower lowpower_check``); and the register-file derivative's wrapper proof, source comparison, floorplan and placement with their checks and failing cases (``make REVISION=regfile regfile_check``). 15.8 minutes (946 s) on 8 threads for .ci/run with an empty HOME on a clean checkout of 6aaf61b, the machine otherwise idle, and 13.5 minutes (811 s) on e315f2f with release run 025 sharing the machine, so the time varies by about two minutes from run to run; 15.4 minutes (926 s) on 13fcba6, with release run 023 sharing the machine (run 024). Before the derivative's steps: 11.6 minutes (693 s) on 8 threads for .ci/run with an empty HOME on a clean checkout of 6a45ee0, the machine otherwise idle (run 021). Timed step by step in make's order on a clean checkout of 71ea319, with one small sign-off run beside it: function 134 s, stepping_b_function 154 s, check_floorplan (synthesis, floorplan, placement) 69 s, check_floorplan_fails 31 s, check_constraints and its failing case 5 s, equivalence 18 s, xcheck 2 s, scan 3 s, early 84 s, the compact revision's checks 173 s, the low-power revision's floorplan and strap check 38 s; 711 s in all. The earlier figures (13 min 31 s and 12 min 2 s on 93d8130, each while a sign-off run shared that machine) came before the low-power step's 38 s was added. The 22 and 19 minutes of the last two CI runs of release 1.4 were not repeated here; no step of this breakdown explains them, and those runs may have shared the machine.
   * - ``make signoff``
     - All seven revisions from a clean checkout: the base to GDS, the ECO on its routed database, the 1.2 GHz revision in the base's slot, stepping B on the 1.2 GHz revision's routed database, the compact and low-power revisions, the grid's metal-only change on the four slot layouts built with the base's grid with its checks, the register-file derivative with its wrapper proof, source comparison and locked bench, the project's own scripts on each, the hand-off views, then the sign-off command with ``--record`` on the seven configurations in signoff/ (the four slot layouts changed), the three metal-only frozen checks, the parasitics, DRC-window and SRAM clock slew reports, the power breakdowns of the base, the low-power revision and the derivative, and the slack into stepping B's changed compare points. 144 minutes on 8 threads (run 025); 119 minutes for the six revisions of release 1.5 (run 022).
   * - ``make synth floorplan place cts grt route final``
     - The base flow stage by stage, at ``COLUMNS=4``. Each stage saves its database, and ``make clean_STAGE`` restarts from it. With ``REVISION=1200``, the same for the 1.2 GHz revision (build/flow/results/asap7/mxu/columns4_1200/), which needs the base's routed DEF.
   * - ``make stepping_b stepping_b_scripts``
     - Stepping B from the released 1.2 GHz database: the RTL patch applied to a copy and synthesized, the netlist change, the layout stage and GDS (build/flow/results/asap7/mxu/columns4_1200b/), then its own checks (``make REVISION=1200b stepping_b_checks``): equivalence with its RTL, the compare points against the released netlist, layout changes, insertion and skew against the released revision, utilization, scan shift, the four-state check, the floorplan, bump and slot checks, with their failing cases.
   * - ``make stepping_b_function``
     - Stepping B's sources from their patches (``make stepping_b_sources``), then the sign-off command's lock, design, bench, coverage and mutants on signoff/mxu_1200b.toml. Part of ``make check``.
   * - ``make revision_compact revision_compact_scripts``
     - The compact revision to GDS (build/flow/results/asap7/mxu/columns4_compact/, ``REVISION=compact`` for its stages), then its own checks (``make REVISION=compact compact_scripts``): scan shift, the four-state check and equivalence on its routed netlist, insertion and skew at SS, TT and FF, starting and routed utilization with the SLVT limit, the floorplan, pin, layer and bump checks, the hold-buffer report and the IR check at placement, each with its failing case. About 4 minutes on 8 threads.
   * - ``make hold_buffers``, ``make ir_place``
     - Hold buffers of a routed layout by class, with area and place; the flow's IR drop of a placed layout at the bump map's points, as planned and moved by half a pitch.
   * - ``make revision_1200 revision_1200_scripts``
     - The 1.2 GHz revision to GDS, then its own checks: scan shift, the four-state check and equivalence on its routed netlist, insertion and skew at SS, TT and FF, utilization with the SLVT limit, the floorplan, bump and slot checks, with their failing cases.
   * - ``make worst_paths``
     - The worst setup and hold ends of the routed base on sign-off's extraction, at 0.937, 0.909 and 0.833 ns, by class (runs 007 and 010).
   * - ``make eco``
     - Copies the routed base and runs the ECO rounds in eco/, the routing of touched nets, the final database and GDS (build/flow/results/asap7/mxu/columns4_eco/).
   * - ``make eco_scripts``
     - The ECO's own checks: changed-instance count, equivalence of each round, insertion against the base, utilization and Vt shares, floorplan and bump checks, scan shift and the four-state check, with their failing cases.
   * - ``make handoff``
     - The hand-off views of all seven revisions in build/flow/handoff/base/, eco/, 1200/, 1200b/, compact/, lowpower/ and regfile/ (the first four from the layouts with the grid's metal-only change): database, GDS, abstract LEF with supply pins, a Liberty model for each corner and mode, netlist, SPEF and SDC, and a check of their ports and supply straps (integration notes).
   * - ``make grid``
     - The grid's metal-only change (eco/grid_straps.tcl) on the routed base, ECO, 1.2 GHz and stepping B databases, each into a results folder of its own beside its start (columns4_grid, columns4_eco_grid, columns4_1200_grid, columns4_1200b_grid), with the final report and GDS.
   * - ``make grid_checks``
     - The checks of the change on each of the four: straps and supply pins, supply points old and new, the DEF comparison with its start, the five slot layouts' M9 and V8 pattern, insertion and skew against the start, and the timing models against the start layouts' views (build/flow/handoff/start_*), each with its failing case.
   * - ``make grid_frozen grid_parasitics grid_drc_windows sram_clock_slew``
     - After the sign-off runs: the metal-only frozen check of the ECO, 1.2 GHz and stepping B revisions (``--only frozen``), the nets whose parasitics changed in the flow's and sign-off's extraction, the DRC windows over the new straps, and the SRAM and register clock slew at TT and SS on sign-off's extraction of all seven revisions.
   * - ``make revision_regfile revision_regfile_scripts``
     - The register-file derivative to GDS (build/flow/results/asap7/mxu/columns4_regfile/, ``REVISION=regfile`` for its stages), then its own checks (``make REVISION=regfile regfile_scripts``): scan shift, the four-state check and equivalence on its routed netlist, insertion, skew and clock slew at SS, TT and FF, utilization with the SLVT limit, the floorplan (with the starting utilization's listed miss), strap, layer, bump and slot checks, hold buffers, the result banks' paths and hold buffers, their supply vias, the IR checks and the slot's M9 pattern, each with its failing case.
   * - ``make wrapper_proof regfile_sources regfile_function``
     - The result bank wrapper proved against the released one, the derivative's sources against the released ones, and the sign-off command's lock, design, bench, coverage and mutants on signoff/mxu_regfile.toml. The first two and their failing cases are part of ``make check``, with the derivative's floorplan and placement checks (``make REVISION=regfile regfile_check``).
   * - ``make check_bumps``
     - The IR drop check's supply points against the bump map on the routed outline.
   * - ``make timing_STAGE utilization_STAGE clock_report image_route eco_image eco_map``
     - Timing per mode and corner, utilization and Vt shares, insertion delay and skew, and the pictures.

Closed
------

* The register-file derivative's sign-off under its own locked limits
  (``signoff/mxu_regfile.limits.toml``, R28): power and IR judged by
  sign-off at the slot's supply points, 32.26 mW and 2.57% VDD and 1.97% VSS
  (run 026), and the two 'tool:' rows gone from signoff/pending.
* The read testbench (tests/read/mxu_read_tb.sv, R29), with READs that start
  in each result bank and right behind a tile's drain, counted in the
  derivative's coverage and mutants: 30 of 30 and 19 of 20, the wrapper
  mutant that the locked bench lets through killed by its stall run
  (run 026), and shown failing with the read enable inverted in CI.
* Release 1.6.1 at commit b970cd0: ``make signoff`` from a clean checkout
  with exit status 0, SIGNOFF PASS on the derivative, the other six verdicts
  of release 1.6, and all eleven DEFs byte for byte those of run 025
  (run 027).
* Release 1.6 at commit e315f2f: ``make signoff`` from a clean checkout
  with exit status 0, the six verdicts of release 1.5.1, the derivative's
  sign-off OPEN on its two tool rows alone, and all eleven DEFs byte for byte
  those of runs 022 and 024 (run 025).
* Release 1.5.1 at commit 57dc46e: ``make signoff`` from a clean checkout
  with exit status 0, the six verdicts and metal-only frozen reads of
  release 1.5, and all ten DEFs byte for byte those of run 022 (run 023).
* The register-file derivative: specification (section The register-file
  derivative) and review (R26 and R27), the result bank wrapper proved
  against the released one, the sources compared, the locked bench on its
  RTL with the base's figures, two arrangements of the result banks judged
  at global route and the layout to GDS (run 024), every target that
  sign-off judges met, the project's own scripts and views passing, and the
  floorplan and slot checks finding the result banks by instance path.
* The grid's metal-only change: specification (section The grid's metal-only
  change in the base's slot) and review (R24 and R25), the stage on the four
  slot layouts, their checks with failing cases, the hand-off views with nine
  supply pins per rail and the view check against the straps, sign-off of the
  four changed layouts (run 021), and release 1.5 at commit 4e628f1 (run 022,
  with the endpoint report's rule mended in 83a42bd). Every bump of the
  slot's map now lies over a strap of its own rail in all five slot
  revisions, and the integration notes no longer ask the top for a wire above
  M9.
* The SRAM clock pins' slew at TT and SS on sign-off's extraction, read and
  write clock pins, for all six revisions (``make sram_clock_slew``): at most
  57.0 ps at TT in the slot layouts.
* Release 1.4 at commit 24e32d6: ``make signoff`` from a clean checkout, all
  six revisions signed off (run 020), the five layouts of release 1.3 byte
  for byte as released there and the low-power layout as in run 019.
* The low-power revision: specification (section The low-power revision)
  and review (R22 and R23), the base's power broken down by class (``make
  power_breakdown``), the layout in four attempts (run 019) with 11.07 mW of
  cell power against the goal of 11.5 mW and the base's 12.81 mW, every other
  target met, SIGNOFF PASS in release 1.4 (run 020), the project's own
  scripts and views passing, and an M9 strap pair under each bump column that the base's mesh
  misses.
* The reading of release 1.3 (run 018): the flow's IR gap to sign-off by
  stage, with the margins corrected, and the causes of the compact
  revision's later clock (one more tree level, and the shared SRAM feeds) and
  longer wire (placement's long logic nets in and above the west band).
* Release 1.3 at commit 93d8130: ``make signoff`` from a clean checkout, all
  five revisions signed off (run 017), the four layouts of release 1.2 byte
  for byte as released there and the compact layout as in run 016.
* Release 1.2 at commit 7866141 (run 015), release 1.1 at commit 1884783
  (run 013) and release 1.0 at commit 8be06a9 (run 009) stay as released.
* The base revision at 0.937 ns, the ECO revision at 0.909 ns and the
  1.2 GHz revision at 0.833 ns, each with SIGNOFF PASS and the project's own
  scripts passing.
* The timing ECO: one round of 422 threshold swaps on the failing paths,
  with no net, clock cell or placement touched (runs 007 and 008).
* The 1.2 GHz revision's starting point (run 010), plan (specification,
  section The 1.2 GHz revision) and first layout (run 011), which met every
  target on the first attempt.
* The flow's IR drop figure, within 0.3 points of sign-off's on the routed
  base, and the layout tool's 4.4 ps setup gap, traced to its timing of equal
  gate inputs and removed from the project's timing reports (run 012). Run
  018 found gaps up to 0.44 points at placement and 0.38 points from the
  clock tree on, on the compact revision, so the flow's figure now needs 0.5
  points of margin at placement and 0.4 points on a layout with its clock
  tree (limits of 2.5% and 2.6%).
* The hand-off views of all revisions (``make handoff``) and the integration
  notes.
* Stepping B of the 1.2 GHz revision: specification and review (R14 to R18),
  the bench patch, the RTL patch (frozen at cc0ed5c), the netlist change and
  layout stage on the released database, SIGNOFF PASS on
  signoff/mxu_1200b.toml and its own scripts passing (runs 014 and 015), with
  the layout readings of the released 1.2 GHz revision's overflow and
  ``GATE.S.1`` markers.
* Stepping B's bench now holds every READ and NOP to the start edge that the
  interface guide states, and tries all 58 unmapped offsets.
* The compact revision: specification (section The compact revision) and
  review (R19 to R21), the layout in five attempts (run 016) with global
  route overflow after repair at 2 edges against the base's 4 and hold
  buffers at 2,220 against 2,697, every target met, SIGNOFF PASS in release
  1.3 (run 017), and the project's own scripts and views passing. Its grid
  has a strap of each rail under every bump column, so its bumps feed their
  straps directly.

Open
----

Each item below says what limits it.

* The register-file derivative's starting utilization is 48.8%, 1.2 points
  under the requirements' 50%, a listed miss: the slot fixes its outline and
  its result banks are 321 um2 smaller than the SRAMs, and it is neither
  padded nor cut (R27). The floorplan check keeps 50% and reports the miss,
  and the miss stands as a row of signoff/pending
  (``mxu_regfile_start_utilization``).
* The locked bench alone still lets one mutant of the derivative's wrapper
  through (result bank 2's read enable inverted), because none of its READs
  starts in bank 2. The read testbench kills it, and the locked bench stays
  as it is. The read testbench counts only on the derivative, and a drain
  that starts a READ one or two edges early is caught by its start edge
  alone, since the data is still right.
* The register-file derivative has 1,408 register-to-macro hold buffers
  against the base's 865. 1,200 of them stand in front of 258 inputs of the
  result banks, about 4.7 each for the macros' 50 ps of hold, and the
  arrangement of the banks changed that count by 88 at most (run 024). Its
  hold at FF is +6.9 ps against the base's +9.4 ps.

* Sign-off's rtl check rests 1,381 of 24,181 compare points (the activation
  stream's mask-bank byte ends) on 20,000 random cycles rather than a proof,
  in the base and ECO revisions, 1,365 in the 1.2 GHz revision and 1,371 in
  the compact revision. The project's equivalence check against the RTL is a
  full proof for the base's placed netlist (``make equivalence``), the ECO's
  netlists (``make eco_equivalence``) and the 1.2 GHz and compact revisions'
  routed netlists, and sign-off's equiv check proves each routed netlist
  equal to its synthesized one.
* DRC judges 245 of the deck's 258 rules in the base and ECO revisions and
  244 in the 1.2 GHz revision. The markers in the rules that stock blocks
  break too are not judged (25,302 in 13 rules, and 26,456 in 14 with
  ``GATE.S.1`` in the 1.2 GHz revision, 21,178 in 14 in the compact
  revision), and the deck runs on 52 of the die's 256 windows (40 of 196 in
  the compact revision).
* SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates. At 1.2 GHz the macros' own power would rise
  with the clock if their dynamic part does, which would take the VDD drop to
  about 2.8% (an open estimate).
* Sign-off's frozen check cannot judge the grid's metal-only change as a
  change of M9 and V8 alone: it lists each new V8 via as a change of M8, the
  layer of the via's lower landing, though the landing lies within the M8
  strap that it joins (run 021). The item stays open as a 'tool:' row of
  signoff/pending for the base's configuration and the three metal-only
  configurations, so the base's full sign-off is SIGNOFF OPEN on it alone;
  the project's DEF comparison (``make grid_checks``) stands in. The other 21
  items of the metal-only table pass on all four.
* Sign-off's DRC draws 52 of 256 windows, so the new straps are judged only
  where a draw falls: for the base, both pairs with their V8 vias over five
  draws (run 021); for the ECO, 1.2 GHz and stepping B layouts, the windows
  of their own release runs alone (``make grid_drc_windows``).
* The IR left to the top on VDD is 0.43 points at 1.2 GHz (run 021), and
  about 0.1 point if the macros' power rises with the clock (the open
  estimate below).
* The timing models hold no path exception, so the top must bound the
  crossings between ``clk`` and ``pclk``, the resets and ``scan_out`` in
  ``func`` itself (integration notes, section What the timing models leave
  out). The shift constraints bound those crossings to 937 ps in every
  revision, because the base's constraints are frozen. The view check
  compares the models' ports with the layout, not their arcs or values.
* For output budgets, OpenSTA counts from the reference register's late clock
  arrival with no reconvergence credit, and the router from its early one
  with the credit, so the router's output slacks read about 25 ps below
  sign-off's (run 012). No setting of the router changes that, and the flow's
  output figures stay pessimistic by that much.
* The flow's own repair keeps the router's default timing of equal gate
  inputs, which reads setup up to 8 ps low and hold up to 8 ps high on single
  arcs. The repair's 10 ps hold margin covers it (run 012).
* The flow's IR figure reads below sign-off's by up to 0.44 points on the
  placed layout and up to 0.38 points from the clock tree on (the compact
  revision's VDD, run 018), where run 012 had found 0.2 to 0.26 points on the
  routed base. A grid planned at placement therefore keeps 0.5 points of
  margin (2.5% per rail) and one read on a layout with its clock tree 0.4
  points (2.6%). The rule rests on two layouts.
* The abstract blocks M1 to M8 over the whole die, so the top cannot route
  over the block below M9.
* ECO round 1 changed no wire, so the branch of eco/route.tcl that routes
  touched nets again has never run on this design, and no round repairs hold
  (round 1 checks that hold at FF stays at least 5 ps, and it stayed at
  9.4 ps). Stepping B routes its touched nets in a stage of its own
  (eco/stepping_b/layout.tcl), whose repair branch (threshold swaps and hold
  buffers) ran only on a test change, since stepping B needed none.
* The common include no longer lists ``apb_prdata[24]`` as a constant
  output, because stepping B drives it, nor the base slot's bump points,
  because the compact revision has its own. Both moved into the released
  configurations (the bump points into signoff/mxu_slot_bumps.toml), which
  judge exactly what they judged before.
* The compact revision's register-to-macro hold buffers (929) are not fewer
  than the base's (865). Feeding the SRAM clocks one level higher in the tree
  cut them to 516 but raised register skew from 29.7 to 43.8 ps at SS, so
  only the sharing of feeds was taken (run 016). Two global-route edges stay
  over capacity after repair, one track each, at an activation bank's pin
  face and in the activation staging's fan-out. Both routed clean.
* The compact revision's shifted bump map was read with the flow's IR check
  on the placed layout only, not with sign-off's, and the grid, chosen before
  placement, was first read on the placed layout, since the flow's IR check
  needs placed cells.
* Stepping B's bench holds every READ and NOP to the start edge that the
  interface states and tries all 58 unmapped offsets, but it cannot reset a
  NOP while it runs, because a NOP completes at its start (netlist checks,
  section Stepping B bench).
* The compare-point check against the released netlist rests on the
  equivalence checker's list of differences, which its report marks as
  truncated although it holds all 217 points counted. The simulated
  comparison finds the same 217.

* The low-power revision's skew at SS rose from the base's 24.0 ps to
  38.1 ps, because the smaller clock gates drive trees of their own behind
  them. It stays inside the port registers' 46.9 ps (run 019).
* Synthesis gates 328 of the 899 free-running register bits that have an
  enable. About 355 bits keep their multiplexer because their enable takes in
  the core reset, which comes from its port through the reset synchronizer's
  bypass multiplexer, and the 128 APB counter bits because their enable
  crosses from ``pclk``. Gating those would take an RTL change, which the
  breakdown did not call for once the goal was met.
* The new clock gates' test enables are checked by scan shift in simulation
  (all 11 chains pass), not by the equivalence check, which holds ``scan_en``
  at 0.
* The shares of the power-priced placement and of recovery in the low-power
  revision's third attempt were not measured apart, since both went in
  together, and the flow's power report was not annotated with the
  workload's activity, so every attempt was judged by sign-off's power check
  alone (run 019).
* The clock report's insertion counts the SRAMs' read clock pins, not their
  write clock pins (its slew line reads both). In the compact revision the
  latest write clock pin arrives 0.7 ps after the latest read clock pin
  (328.0 against 327.3 ps at SS, run 018), still under 350 ps.

signoff/pending holds the four 'tool:' rows of the frozen item above and
nothing else.
