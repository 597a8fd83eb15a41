Lavender-MXU results
====================

Lavender-MXU is one tile of an inference accelerator's matrix unit, a
dual-sparse INT8 matrix product on an array of 8 lanes by 4 columns with 16
SRAM macros, built as one flat block in the ASAP7 kit. It ships in seven
revisions. Six of them have the same outline, pins, bump map and M9 power
pattern, so each drops into the same slot of the array, and five of those
also the same macro placement:

* The base runs at 1.067 GHz (0.937 ns).
* The ECO revision runs at 1.1 GHz (0.909 ns), by a timing ECO on the base's
  routed database.
* The 1.2 GHz revision (0.833 ns) is synthesized and laid out anew from the
  RTL in the base's outline and pins.
* Stepping B of the 1.2 GHz revision changes what software sees by a
  functional ECO on that revision's routed database. Opcode 00 is a NOP
  fence, unmapped APB offsets are refused, and ``CONFIG`` gives the stepping.
* The low-power revision runs the base's function at 1.067 GHz with
  11.19 mW of cell power on the workload against the base's 12.74 mW,
  from a netlist with clock gates on register enables and a layout made for
  power.
* The register-file derivative runs the base's function at 1.067 GHz with
  its four result banks on the 1R1W register file, the operand value banks'
  macro, for a part whose memory list has no single-port SRAM. Its result
  banks stand in one column in the east band.

The grid of every slot revision carries two M9 strap pairs under the bump
columns at x = 125 um (VDD) and 150 um (VSS), which the regular mesh misses,
so every bump of the slot's map lies over a strap of its own rail.

The seventh, compact revision lays out the base's function at 1.067 GHz in a
137.70 um square (18,961 um2, 23.2% below the base's 24,693 um2) at 65%
starting utilization, with pins in the base's order and a bump map and grid
of its own, for a smaller die. It does not fit the base's slot.

Every figure below names the run that made it. SRAM timing, power and IR
drop rest on the kit's typical-only SRAM views and are estimates. "Sign-off"
names a check of the sign-off command. The other figures come from the
project's own scripts, and their make target is given.

Releases
--------

Release 1.7.1 is commit 17b6b1a, recorded in the commit that adds run 029.
It is release 1.7 with the landing checks in groups side by side (a766600)
and its documents; nothing that a layout or a sign-off run reads differs.
``make signoff THREADS=8`` in a clean checkout of 17b6b1a exited with status
0 after 254 minutes, with SIGNOFF PASS on all seven configurations, every
DEF byte for byte that of run 028 and runs/signoff.csv unchanged by
``--record`` (run 029). The figures below name run 028, which first made
them; the project's own figures were not read again in run 029 beyond their
checks passing.

Release 1.7 is commit 40c35bd, recorded in the commit that adds run 028.
Every revision in it is laid out from its RTL: the base, 1.2 GHz, compact
and low-power revisions from the RTL in ``rtl/``, stepping B from that RTL
with eco/stepping_b/rtl.patch, and the derivative from it with the
register-file result bank wrapper; the ECO revision and stepping B are ECOs
on the routed base and 1.2 GHz databases of the same run. Its RTL holds
``cmd_credit``, ``drain_valid``, ``apb_pready`` and ``apb_pslverr`` low
until the logic behind the reset synchronizer is reset, and ends an APB
access that a core reset cut short either normally, if it was performed, or
with ``apb_pslverr`` (design review R30 and R31; interface guide, Resets).
The reset testbench (tests/reset/mxu_reset_tb.sv) counts in every
configuration's coverage and mutants. The base's outline is fixed at the
slot's 157.14 um in flow/config.mk, and the slot revisions' grid builds the
two M9 strap pairs under the bump columns. All seven sign-off runs of run
028 gave SIGNOFF PASS, and runs/signoff.csv holds their figures. Run 028
did not run as one ``make signoff``: its record (runs/028-release-1.7.rst)
gives the steps. Release 1.7.1 is that one run.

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
added the register-file derivative (run 024) to the six revisions of release
1.5.1, with no change to their RTL, flow, layouts or checks. ``make signoff``
in a clean checkout of e315f2f exited with status 0 after 144 minutes. It
gave the six verdicts of release 1.5.1 and the same metal-only frozen reads,
and SIGNOFF OPEN on the derivative, on its power and IR checks alone. Both
stopped on the locked limits' power for the single-port SRAM, which the
derivative does not have, and stood as 'tool:' rows. All eleven DEFs were
byte for byte those of runs 022 and 024 (run 025).

Release 1.5 is commit 4e628f1, recorded in the commit that adds run 022. It
added the grid's metal-only change to the base, ECO, 1.2 GHz and stepping B
layouts of release 1.4 (run 021), two M9 strap pairs with their supply pins
and V8 vias by a change of the M9 and V8 masks alone. ``make signoff`` in a
clean checkout of 4e628f1 gave SIGNOFF PASS on five configurations and
SIGNOFF OPEN on the base's, on the frozen check's tool row alone, with every
project check passing. The make exited with status 2 at its last report
(the slack into stepping B's changed compare points), whose rule named a
wrong folder. Commit 83a42bd mended that rule, and the report then passed on
the same build (run 022).

Release 1.5.1 is commit 57dc46e, release 1.5 with that rule mended and no
other change to the flow, the layouts or the checks. ``make signoff`` in a
clean checkout of it exited with status 0, with the same six verdicts, the
same metal-only frozen reads and all ten DEFs byte for byte those of run 022
(run 023).

Release 1.4 is commit 24e32d6, recorded in the commit that adds run 020. It
added the low-power revision. ``make signoff`` in a clean checkout of that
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
     - run 028
   * - ECO
     - 1.1 GHz (0.909 ns)
     - signoff/mxu_eco.toml
     - run 028
   * - 1.2 GHz
     - 1.2 GHz (0.833 ns)
     - signoff/mxu_1200.toml
     - run 028
   * - 1.2 GHz, stepping B
     - 1.2 GHz (0.833 ns)
     - signoff/mxu_1200b.toml
     - run 028
   * - Compact
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_compact.toml
     - run 028
   * - Low-power
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_lowpower.toml
     - run 028
   * - Register-file derivative
     - 1.067 GHz (0.937 ns)
     - signoff/mxu_regfile.toml
     - run 028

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
   * - 1.7
     - 40c35bd
     - 028
     - all seven, each laid out from its RTL
   * - 1.7.1
     - 17b6b1a
     - 029
     - all seven, the layouts of 1.7 byte for byte, in one ``make signoff``

The four layouts of release 1.2 were byte for byte the same in release 1.3,
as were those of releases 1.1 and 1.0 that they held.

The README shows the low-power revision's routed layout, and the compact
revision's is in doc/images/layout_compact.png. The 1.2 GHz revision's is in
doc/images/layout_1200.png, stepping B's added cells are in
doc/images/stepping_b_changes.png, and the ECO revision's layout is in
doc/images/layout_eco.png.

Base revision, 1.067 GHz
------------------------

Figures from release run 028 (release 1.7), a layout built from the RTL in
``rtl/``. The slot's outline is fixed
in flow/config.mk (``DIE_AREA``, ``CORE_AREA``), and the slot's two M9
strap pairs are in the base's own grid (flow/pdn.tcl). Two SRAMs can share
a clock feed (``SRAM_FEED_SHARE = 2``), because the tree leaves 15
leaf-buffer parents for the 16 SRAMs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +17.7 ps (func), +217.5 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.3 ps (FF), +32.1 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, SS
     - at most 350 ps
     - 267.8 ps at registers, 308.7 ps at SRAM clock pins
     - ``make clock_report``
   * - Clock skew, SS
     - none set
     - 29.1 ps late to late
     - ``make clock_report``
   * - SLVT share of cells
     - at most 32%
     - 3.6% (LVT 13.6%, RVT 82.7%)
     - ``make utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.60%, VSS 1.93% (estimates)
     - sign-off, ``ir`` (supply points at the pads, signoff/mxu_slot_straps.toml)
   * - Die area, 50% starting utilization in a square outline
     - at most 24,700 um2
     - 24,693 um2 (157.14 um square, the slot's, fixed in flow/config.mk), 49.8% at the floorplan, 52.4% routed; pass at 24,693 um2 (sign-off ``goals``)
     - sign-off, ``goals``; the flow's floorplan log; ``make utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 44,805 synthesized, 50,736 routed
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
     - 0 violations (15 stock-block rules not judged, 25,194 markers, 52 of 256 windows), LVS clean, 0 router violations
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
     - 30.34 mW (estimate)
     - sign-off, ``power``

ECO revision, 1.1 GHz
---------------------

Figures from release run 028, which runs ECO round 1 (eco/round1.tcl), one
round of threshold swaps, on that run's routed base.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +12.2 ps (func), +217.5 ps (shift); round 1's own timing +12.1 ps after 1,213 swaps, from -10.5 ps on the base
     - sign-off, ``slack``; eco/round1.tcl's log
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.3 ps (FF), +32.1 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.909 ns
     - 0.909 ns
     - sign-off, ``goals``
   * - Clock insertion delay, SS
     - at most 350 ps, no longer than the base's
     - 267.8 ps at registers, 308.7 ps at SRAM clock pins, as the base
     - ``make eco_clock_report``
   * - Clock insertion delay, FF
     - at most 350 ps, no longer than the base's
     - 157.5 ps at registers, 180.3 ps at SRAM clock pins, as the base
     - ``make eco_clock_report``
   * - Clock skew, SS
     - none set
     - 29.1 ps late to late, as the base
     - ``make eco_clock_report``
   * - SLVT share of cells
     - at most 32%
     - 6.0% (LVT 12.4%, RVT 81.6%)
     - ``make eco_utilization``
   * - ECO-changed instances
     - at most 3% of the base's
     - 1,213 of 50,736 standard cells (2.39%), all threshold swaps; fill and taps unchanged
     - ``make eco_count``
   * - Frozen: function, outline, macros, pins, clock tree
     - unchanged
     - 0 changes in ports, logic, clock_tree, pins, pin_order and outline
     - sign-off, ``frozen``
   * - Equivalence with the RTL
     - proved
     - round 1's and the final netlist proved; sign-off's equiv and rtl pass, 1,327 of 24,184 compare points on random cycles
     - ``make eco_equivalence``; sign-off, ``equiv``, ``rtl``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.64%, VSS 1.96% (estimates)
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
     - 0 violations (15 stock-block rules not judged, 25,194 markers, 52 of 256 windows), LVS clean, 0 router violations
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
     - 30.90 mW (estimate)
     - sign-off, ``power``

1.2 GHz revision
----------------

Figures from release run 028, a layout of its own from the RTL in ``rtl/``
in the base's outline, pins and grid.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +21.8 ps (func), +261.3 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +8.6 ps (FF), +18.4 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.833 ns
     - 0.833 ns
     - sign-off, ``goals``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 272.5 ps at registers, 295.1 ps at SRAM clock pins; TT 197.4 and 214.8 ps; FF 156.0 and 170.2 ps
     - ``make REVISION=1200 clock_report``
   * - Clock skew, every corner
     - port registers within 5% of the period (41.7 ps) of their mean
     - late to late 32.3 ps (SS), 21.8 ps (TT), 17.5 ps (FF); port registers within 8.4 ps (SS)
     - ``make REVISION=1200 clock_report``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 10.8% (LVT 21.4%, RVT 67.7%)
     - ``make REVISION=1200 utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.69%, VSS 2.04% (estimates)
     - sign-off, ``ir``
   * - Same slot as the base: outline, core, macros, pins
     - unchanged
     - 0 changes in ports, pins, pin_order and outline; outline, core, 16 macros and 444 signal pins as the base
     - sign-off, ``frozen``; ``make REVISION=1200 check_slot``
   * - Die area, 50% starting utilization in a square outline
     - at most 24,700 um2
     - 24,693 um2 (157.14 um square, the base's), 50.0% at the floorplan, 52.5% routed; pass at 24,693 um2 (sign-off ``goals``)
     - sign-off, ``goals``, ``placement``; the flow's floorplan log; ``make REVISION=1200 utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,153 synthesized, 51,935 routed
     - sign-off, ``size``, ``placement``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged, 25,470 markers, 52 of 256 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass, 1,349 of 24,184 compare points on random cycles
     - ``make revision_1200_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass on the routed netlist
     - ``make revision_1200_scripts``
   * - Supply points on the bump map
     - as the base
     - pass, supply points at the pads
     - ``make REVISION=1200 check_bumps``
   * - Power on the workload at 0.833 ns
     - none set
     - 32.62 mW (estimate)
     - sign-off, ``power``

1.2 GHz revision, stepping B
----------------------------

Figures from release run 028, the functional ECO on that run's routed
1.2 GHz database. Stepping B's RTL is the RTL in ``rtl/`` with
eco/stepping_b/rtl.patch applied, and its dispatch fix takes the pin of the
decoded READ at the head of the queue. Its routed utilization is 52.5% of
the core.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +21.8 ps (func), +245.6 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +8.6 ps (FF), +18.4 ps (SS)
     - sign-off, ``slack``
   * - Period
     - at most 0.833 ns
     - 0.833 ns
     - sign-off, ``goals``
   * - Clock insertion delay, every corner
     - at most 350 ps, equal to the 1.2 GHz revision's
     - SS 272.5 ps at registers, 295.1 ps at SRAM clock pins; TT 197.4 and 214.8 ps; FF 156.0 and 170.2 ps; within 0.1 ps of the 1.2 GHz revision
     - ``make REVISION=1200b stepping_b_clock``
   * - Clock skew, every corner
     - port registers within 41.7 ps of their mean; equal to the 1.2 GHz revision's
     - late to late 32.3 ps (SS), 21.8 ps (TT), 17.5 ps (FF), as the 1.2 GHz revision; port registers within 8.4 ps (SS)
     - ``make REVISION=1200b stepping_b_clock``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 10.8% (LVT 21.4%, RVT 67.8%)
     - ``make REVISION=1200b stepping_b_utilization``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.69%, VSS 2.04% (estimates)
     - sign-off, ``ir``
   * - Frozen against the 1.2 GHz layout: ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - 0 changes, with the removed tie cell of ``apb_prdata[24]`` as the one listed exception
     - sign-off, ``frozen``
   * - ECO changes
     - changed cones only, no start cell moved
     - 11 cells added, 1 removed, 0 resized, 0 moved, 11 start pins reconnected; 14 fill and decap cells removed and 21 added; 32 nets routed again, the 31 touched ones and 1 untouched (``net2566``)
     - ``make REVISION=1200b stepping_b_layout_count``
   * - Equivalence with stepping B's RTL
     - proved
     - routed netlist proved; sign-off's equiv (routed against synthesized) and rtl pass, 1,352 of 24,184 compare points on random cycles
     - ``make REVISION=1200b stepping_b_checks``; sign-off, ``equiv``, ``rtl``
   * - Compare points against the 1.2 GHz netlist
     - only those the change must alter
     - 217 of 32,017 differ, each in the list eco/stepping_b/changed_points.txt; the simulated comparison finds 215 of its 9,720
     - ``make REVISION=1200b stepping_b_changed_points``
   * - Same slot as the base
     - unchanged
     - outline, core, 16 macros and 444 signal pins as the base; supply points at the pads
     - ``make REVISION=1200b check_slot check_bumps``
   * - Die area
     - at most 24,700 um2
     - 24,693 um2
     - sign-off, ``goals``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 45,523 synthesized, 51,945 routed
     - sign-off, ``size``, ``placement``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged, 25,470 markers, 52 of 256 windows), LVS clean, 0 router violations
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
     - 32.62 mW (estimate)
     - sign-off, ``power``

Compact revision, 1.067 GHz
---------------------------

Figures from release run 028, a layout of its own from the base's
synthesized netlist, with the outline solved from that
netlist at 65%. Against the base, the die is 18,961 um2 against 24,693 um2
(23.2% smaller) and the workload takes 30.64 mW against 30.34 mW
(estimates).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +25.6 ps (func), +222.3 ps (shift)
     - sign-off, ``slack``
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.5 ps (FF), +27.6 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 255.3 ps at registers, 299.2 ps at SRAM clock pins; TT 187.7 and 217.8 ps; FF 150.0 and 171.9 ps
     - ``make REVISION=compact clock_report``
   * - Clock skew, every corner
     - port registers within 5% of the period (46.9 ps) of their mean
     - late to late 30.5 ps (SS), 23.8 ps (TT), 22.1 ps (FF); port registers within 9.1 ps (SS)
     - ``make REVISION=compact clock_report``; sign-off, ``clocks``
   * - SLVT share of cells
     - at most 32%
     - 6.1% (LVT 18.7%, RVT 75.3%)
     - ``make REVISION=compact utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.71%, VSS 2.36% (estimates; bumps in signoff/mxu_compact.toml); the flow at placement VDD 2.25% and VSS 2.75%, over the flow's placement limit of 2.5% (a listed miss), and 2.34% and 2.50% with the bump map moved by 25 um
     - sign-off, ``ir``; ``make REVISION=compact ir_place``
   * - Die area, 65% starting utilization in a square outline
     - at most 19,300 um2
     - 18,961 um2 (137.70 um square), 65.3% at the floorplan, 68.3% routed
     - sign-off, ``goals``; ``make REVISION=compact check_floorplan utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 44,805 synthesized (the base's netlist), 50,891 routed
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - fewer than the base's 2,522
     - 2,392 (199.75 um2): 236 on scan shift paths (base 707), 849 register to macro (906), 0 macro to register (0), 1,307 other (909)
     - ``make REVISION=compact hold_buffers``
   * - Global route after repair
     - no more edges over capacity than the base's
     - 2, one track each (base 2)
     - the flow's log
   * - Pins: fill west, drain east, command and APB north, none south
     - the base's order on each edge
     - pass, 0 of 446 ports misplaced
     - ``make REVISION=compact check_floorplan``
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (13 stock-block rules not judged, 20,582 markers, 40 of 196 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass, 1,331 of 24,184 compare points on random cycles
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
     - 30.64 mW (estimate)
     - sign-off, ``power``

The block is flat, so there is no flat timing across a hierarchy to check.

Low-power revision, 1.067 GHz
-----------------------------

Figures from release run 028, a layout of its own with the settings of
run 019's fourth attempt from the revision's own netlist of the RTL in
``rtl/``, with clock gates on register enables. Against the base, the cells take
11.19 mW on the workload against 12.74 mW (12.1% less) and the whole
block 28.79 mW against 30.34 mW (estimates).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Cell power on the workload (power less the macros' assumed 17.6 mW)
     - at most 11.5 mW
     - 11.19 mW (estimate): clock 2.12, sequential 3.81, combinational 5.22 mW; leakage 0.21 mW
     - sign-off, ``power`` and ``goals``; ``make power_breakdown``
   * - Setup at SS, every mode
     - no negative slack
     - +21.9 ps (func), +200.0 ps (shift); the flow's routed +14.8 ps, at least 10 ps
     - sign-off, ``slack``; the flow's final report
   * - Hold at SS and FF, every mode
     - no negative slack
     - +7.4 ps (FF, shift), +10.9 ps (FF, func), +17.2 ps (SS, shift)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 281.5 ps at registers, 313.3 ps at SRAM clock pins; TT 200.8 and 221.5 ps; FF 156.9 and 171.3 ps
     - ``make REVISION=lowpower clock_report``
   * - Clock skew, every corner
     - at most 46.9 ps late to late; port registers within 46.9 ps of their mean
     - 34.7 ps (SS), 29.2 ps (TT), 26.2 ps (FF); port registers within 9.9 ps (SS)
     - ``make REVISION=lowpower clock_report``; sign-off, ``clocks``
   * - Clock slew at TT
     - at most 60 ps
     - 46.2 ps at register clock pins (sign-off); 57.1 ps at an SRAM write clock pin (the flow)
     - sign-off, ``clocks``; ``make REVISION=lowpower clock_report``
   * - SLVT share of cells
     - at most 32%
     - 2.5% (LVT 18.6%, RVT 79.0%)
     - ``make REVISION=lowpower utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.42%, VSS 2.05% (estimates; bumps in signoff/mxu_slot_straps.toml); the flow 2.09% and 1.62% at placement (1.81% and 2.01% with the map moved by 25 um), 2.16% and 1.87% routed
     - sign-off, ``ir``; ``make REVISION=lowpower ir_place ir_route``
   * - M9 straps under the bump columns
     - every column of each rail over a strap of its rail
     - 9 straps each, VSS columns at 6.16, 49.36, 92.56 and 150.0 um, VDD at 30.36, 73.56 and 125.0 um
     - ``make REVISION=lowpower check_straps``
   * - Slot: outline, core, macros, pins
     - the base's
     - 0 changes in ports, pins, pin_order and outline; outline, core, macros and 444 signal pins as the base
     - sign-off, ``frozen``; ``make REVISION=lowpower check_slot``
   * - Utilization
     - 50% starting
     - 49.8% at the floorplan, 50.3% routed
     - ``make REVISION=lowpower check_floorplan``, ``utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 44,523 synthesized, 49,683 routed; 194 clock gates
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - none set
     - 1,931 (165.34 um2): 168 on scan shift paths (base 707), 564 register to macro (906), 0 macro to register (0), 1,199 other (909)
     - ``make REVISION=lowpower hold_buffers``
   * - Global route after repair
     - none set
     - 9 edges over capacity (base 2), each one track, 23 before repair (base 6)
     - the flow's log
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (15 stock-block rules not judged, 26,847 markers, 52 of 256 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20
     - sign-off, ``coverage``, ``mutants``
   * - Equivalence with the RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass, 1,348 of 24,184 compare points on random cycles
     - ``make REVISION=lowpower lowpower_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass, with the 25 synthesized gates' test enables on ``scan_en``
     - ``make REVISION=lowpower lowpower_scripts``
   * - Views
     - the view check passes
     - 16 checks pass, nine M9 supply pins per rail; fails on an abstract without ``drain_valid`` and one without ``VSS``
     - ``make handoff_lowpower``, ``handoff_check_fails``

Register-file derivative, 1.067 GHz
-----------------------------------

Figures from release run 028, a layout of its own with the settings of
run 024 from the RTL in ``rtl/`` with the register-file result bank wrapper,
signed off under the derivative's own limits with the read and reset
testbenches counted. Figures that touch the macros are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, every mode
     - no negative slack
     - +24.1 ps (func), +184.5 ps (shift); the flow's routed +11.4 ps
     - sign-off, ``slack``; the flow's final report
   * - Hold at SS and FF, every mode
     - no negative slack
     - +9.6 ps (FF), +20.8 ps (SS)
     - sign-off, ``slack``
   * - Clock insertion delay, every corner
     - at most 350 ps
     - SS 269.9 ps at registers, 300.0 ps at SRAM clock pins; TT 202.9 and 220.6 ps; FF 165.3 and 177.9 ps
     - ``make REVISION=regfile clock_report``
   * - Clock skew, every corner; port registers
     - none set; port registers within 46.9 ps of their mean
     - 40.7 ps (SS), 30.9 ps (TT), 27.3 ps (FF); port registers within 20.8 ps (SS)
     - ``make REVISION=regfile clock_report``; sign-off, ``clocks``
   * - Clock slew at TT
     - at most 60 ps, SRAM clock pins included
     - 30.7 ps at register clock pins (sign-off); 56.7 ps at an SRAM clock pin on sign-off's parasitics
     - sign-off, ``clocks``; ``make sram_clock_slew``
   * - SLVT share of cells
     - at most 32%
     - 5.9% (LVT 15.0%, RVT 79.1%)
     - ``make REVISION=regfile utilization_route``
   * - Static IR drop per rail, SS
     - at most 3%
     - VDD 2.58%, VSS 1.92% at the slot's supply points (estimates); the flow 2.36% and 2.25% at placement, 2.29% and 2.50% routed
     - sign-off, ``ir``; ``make REVISION=regfile ir_place ir_route``
   * - Power on the workload
     - none set
     - 31.98 mW at SS (base 30.34 mW), an estimate: the macros' assumed 19.2 mW and 12.78 mW of cells (clock 2.57, sequential 4.21, logic 5.96 mW)
     - sign-off, ``power``; ``make power_breakdown SIGNOFF_DIR=build/signoff/mxu_regfile``
   * - M9 straps and pattern
     - the slot's, nine straps and pins per rail
     - 9 straps each under every bump column; 198 M9 and V8 shapes, pins included, as in the base, ECO, 1.2 GHz, stepping B and low-power layouts
     - ``make REVISION=regfile check_straps regfile_pattern``
   * - Slot: outline, core, operand banks, pins
     - the base's
     - 0 changes in ports, pins, pin_order and outline; outline, core, 12 operand banks and 444 signal pins as the base, result banks as in regfile/result_banks.txt
     - sign-off, ``frozen``; ``make REVISION=regfile check_slot``
   * - Result banks
     - R0, pins facing west; every M4 supply bar joined to M5
     - one column at x 136.674 um, none facing the wrong way; 132 vias per rail and bank, on all 44 bars
     - ``make REVISION=regfile check_floorplan regfile_supply_vias``
   * - Utilization
     - 50% starting
     - 48.6% at the floorplan, a listed miss of 1.4 points; 50.9% routed
     - ``make REVISION=regfile check_floorplan``, ``utilization_route``
   * - Cells
     - about 48,000 (ceiling 96,000)
     - 44,673 synthesized, 51,234 routed
     - sign-off, ``size``, ``placement``
   * - Hold buffers
     - none set
     - 3,046 (258.39 um2): 576 on scan shift paths, 1,466 register to macro (1,284 in front of 257 of the result banks' 584 inputs), 1,004 other
     - ``make REVISION=regfile hold_buffers regfile_banks``
   * - Global route after repair
     - none set
     - 4 edges over capacity (base 2), 16 before repair (base 6)
     - the flow's log
   * - Dense K=256 tile, K=256 at 50% density
     - 256 and 160 cycles
     - 256, 134
     - sign-off, ``goals``
   * - DRC, LVS, routing
     - clean
     - 0 violations (16 stock-block rules not judged, 27,184 markers, 52 of 256 windows), LVS clean, 0 router violations
     - sign-off, ``drc``, ``lvs``, ``routing``
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 30 of 30, 19 of 20 with the read and reset testbenches, 28 of 30 by the locked bench alone
     - sign-off, ``coverage``, ``mutants``
   * - Wrapper against the released wrapper
     - proved
     - 8,256 pairs proven by induction from equal memories, in 7.8 s; fails with the enables swapped and with the read enable inverted
     - ``make wrapper_proof wrapper_proof_fails wrapper_proof_fails_read_enable``
   * - Sources against the released ones
     - one file changed
     - 1 of 19 files differs, every other key equal
     - ``make regfile_sources regfile_sources_fails``
   * - Equivalence with the derivative's RTL
     - proved
     - routed netlist proved; sign-off's equiv and rtl pass, 1,330 of 24,472 compare points on random cycles
     - ``make REVISION=regfile regfile_scripts``; sign-off, ``equiv``, ``rtl``
   * - Scan shift, all 11 chains, and no X after reset
     - pass
     - pass
     - ``make REVISION=regfile regfile_scripts``
   * - Views
     - the view check passes
     - 16 checks pass, nine M9 supply pins per rail; fails on an abstract without ``drain_data[127]`` and one without ``VDD``
     - ``make handoff_regfile``, ``handoff_check_fails``

The slot's M9 strap pairs
-------------------------

From release 1.7 the base's grid (flow/pdn.tcl) builds the two strap pairs
under the bump columns itself (VSS 122.4 / VDD 125.0 um and VSS 150.0 / VDD
152.6 um), and every slot revision is laid out with that grid. The grid's
metal-only change, which gave the base, ECO, 1.2 GHz and stepping B layouts
of releases 1.5 to 1.6.1 the same pairs through the M9 and V8 masks alone,
stays in the tree with its checks and configurations (eco/grid.mk,
eco/grid_straps.tcl, signoff/mxu_metal_only.toml,
signoff/mxu_eco_metal.toml, signoff/mxu_1200_metal.toml,
signoff/mxu_1200b_metal.toml), outside the build and CI. It runs at commit 6fcd3b4, the record of release 1.6.1, and
runs 021 and 022 record it.

SRAM clock slew
---------------

Sign-off's clock check reads the slew at register clock pins (60 ps at TT).
The clock report with sign-off's own extraction (``make sram_clock_slew``)
also reads every clock input of the SRAMs, read and write:

.. list-table:: Clock slew at the worst pin, sign-off's parasitics (run 028)
   :header-rows: 1

   * - Revision
     - TT, SRAM clock pins
     - TT, registers
     - SS, SRAM clock pins
   * - Base
     - 56.8 ps (a write clock pin)
     - 30.7 ps
     - 84.2 ps
   * - ECO
     - 56.8 ps (a write clock pin)
     - 30.7 ps
     - 84.2 ps
   * - 1.2 GHz
     - 56.8 ps (a read clock pin)
     - 31.4 ps
     - 84.2 ps
   * - Stepping B
     - 56.8 ps (a read clock pin)
     - 31.4 ps
     - 84.2 ps
   * - Compact
     - 56.8 ps (a read clock pin)
     - 30.8 ps
     - 84.2 ps
   * - Low-power
     - 57.2 ps (a write clock pin)
     - 46.1 ps
     - 84.6 ps
   * - Register-file derivative
     - 56.7 ps (a read clock pin)
     - 30.7 ps
     - 84.1 ps

No SRAM clock pin is over 60 ps at TT. The worst, a write clock pin of the
low-power revision at 57.2 ps, stands 2.8 ps under the limit. The flow's own report, on the flow's parasitics, reads at most
56.8 ps at TT at the SRAM clock pins of the base, ECO, 1.2 GHz, stepping B
and compact layouts, 57.1 ps in the low-power revision and 56.6 ps in the
derivative (run 028).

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
     - The test command, as CI runs it: locked limits, RTL, testbench, coverage and mutants, for the released RTL and for stepping B's patched copies; the reset testbench in the simulator and its failing case (``make bench-reset-simulator bench-reset-simulator-fails``); the flow through placement with its floorplan, strap and constraint checks, each also run on a bad input; equivalence of the placed netlist with the RTL; the four-state and scan shift runs; and the sign-off command's early checks on the placed layout; then the compact revision's floorplan and placement with its utilization, floorplan, constraint and IR checks, their failing cases, and its early checks (``make REVISION=compact compact_check``); the low-power revision's floorplan with its strap check and failing case (``make REVISION=lowpower lowpower_check``); and the register-file derivative's wrapper proof, source comparison and read testbench, and its floorplan and placement with their checks and failing cases (``make REVISION=regfile regfile_check``). The two groups run side by side, the function group (the two function runs, about 3.5 and 4.5 minutes, and the reset testbench) beside the layout group (the base through placement with its checks, equivalence, scan, the four-state check and early sign-off, about 6.5 minutes alone), and after the base's placement the compact, low-power and derivative groups side by side (about 5.3, 1 and 4.7 minutes alone); each group is a serial make whose output lines carry its name, and ``make check`` fails if any group fails, once all have ended. .ci/run took 13.8 minutes (826 s) on 8 threads per run with an empty HOME on a clean checkout of a766600, the machine otherwise idle, and 25.9 minutes (1552 s) on 18e86d1 with the same checks one after another (the step times above are read from that run's log). Both ran the same 142 commands with the same results.
   * - ``make signoff``
     - All seven revisions from a clean checkout: the base to GDS with the slot's strap pairs in its grid, the ECO on its routed database, the 1.2 GHz revision in the base's slot, stepping B on the 1.2 GHz revision's routed database, the compact and low-power revisions, the register-file derivative with its wrapper proof, source comparison and locked bench, the project's own scripts on each, the hand-off views, then the sign-off command with ``--record`` on the seven configurations in signoff/, the SRAM clock slew report, the power breakdowns of the base, the low-power revision and the derivative, and the slack into stepping B's changed compare points. In run 028 it did not run to its end in one go (section Releases), so no time for the whole recipe was measured; in run 029 it took 254 minutes on 8 threads in a clean checkout of 17b6b1a, with CI beside its second and third sign-off runs.
   * - ``make synth floorplan place cts grt route final``
     - The base flow stage by stage, at ``COLUMNS=4``. Each stage saves its database, and ``make clean_STAGE`` restarts from it. With ``REVISION=1200``, the same for the 1.2 GHz revision (build/flow/results/asap7/mxu/columns4_1200/), which needs the base's routed DEF.
   * - ``make stepping_b stepping_b_scripts``
     - Stepping B from the 1.2 GHz revision's routed database, whose DEF must match eco/stepping_b/start.sha256: the RTL patch applied to a copy and synthesized, the netlist change, the layout stage and GDS (build/flow/results/asap7/mxu/columns4_1200b/), then its own checks (``make REVISION=1200b stepping_b_checks``): equivalence with its RTL, the compare points against the released netlist, layout changes, insertion and skew against the released revision, utilization, scan shift, the four-state check, the floorplan, bump and slot checks, with their failing cases.
   * - ``make stepping_b_function``
     - Stepping B's sources from their patches (``make stepping_b_sources``), then the sign-off command's lock, design, bench, coverage and mutants on signoff/mxu_1200b.toml. Part of ``make check``.
   * - ``make bench-reset-simulator bench-reset-simulator-fails``
     - The reset testbench (tests/reset/mxu_reset_tb.sv) in the simulator, tests ``credit_pulse``, ``drain_pulse``, ``apb_pulse``, ``apb_cut`` and ``cycles_cut`` on the RTL, then the first four failing on copies without the reset behaviour (the retimed-reset gates taken off ``cmd_credit``, ``drain_valid``, ``apb_pready`` and ``apb_pslverr``, and a cut access ended by core-ready instead of the refusal flag). Part of ``make check``. Sign-off counts the same testbench in every configuration's coverage and mutants (signoff/mxu_common.toml).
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
     - The hand-off views of all seven revisions in build/flow/handoff/base/, eco/, 1200/, 1200b/, compact/, lowpower/ and regfile/: database, GDS, abstract LEF with supply pins, a Liberty model for each corner and mode, netlist, SPEF and SDC, and a check of their ports and supply straps (integration notes).
   * - ``make sram_clock_slew sram_clock_slew_fails``
     - After the sign-off runs: the clock slew at the SRAM clock pins, read and write, and at the register clock pins, at TT and SS on sign-off's extraction of all seven revisions, held to 60 ps at TT, and the report failing on the base with a limit of 10 ps.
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

* The design review's R30 and R31 (specification, section Resets and clock
  domains): the reset behaviour in every revision's RTL and in stepping B's
  patched sources, the reset testbench (tests/reset/mxu_reset_tb.sv)
  counted in every configuration's coverage and mutants and shown failing
  in CI on sources without the retimed-reset gates, and every revision laid
  out from that RTL and signed off (run 028).
* CI within its 20-minute aim: 13.8 minutes on a766600, with the checks in
  groups side by side (section How the figures are measured).
* Release 1.7 at commit 40c35bd: SIGNOFF PASS on every configuration, the
  sign-off runs with ``--record`` (run 028), in steps rather than one
  ``make signoff``.
* Release 1.7.1 at commit 17b6b1a: one ``make signoff`` from a clean
  checkout with exit status 0, SIGNOFF PASS on every configuration and every
  DEF byte for byte run 028's (run 029).
* The frozen check's four 'tool:' rows on the grid's metal-only change
  (layer/M8) are gone from signoff/pending, because the base's grid builds
  the strap pairs itself and no configuration of the build judges the
  metal-only change.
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
* The grid's metal-only change: review (R24 and R25), the stage on the four
  slot layouts of release 1.4, their checks with failing cases, the hand-off views with nine
  supply pins per rail and the view check against the straps, sign-off of the
  four changed layouts (run 021), and release 1.5 at commit 4e628f1 (run 022,
  with the endpoint report's rule mended in 83a42bd). From release 1.7 the
  base's grid builds the same pairs (specification, section Power grid), so
  every bump of the slot's map lies
  over a strap of its own rail in all six slot revisions, and the
  integration notes do not ask the top for a wire above M9.
* The SRAM clock pins' slew at TT and SS on sign-off's extraction, read and
  write clock pins, for all seven revisions (``make sram_clock_slew``): at
  most 57.2 ps at TT (run 028).
* Release 1.4 at commit 24e32d6: ``make signoff`` from a clean checkout, all
  six revisions signed off (run 020), the five layouts of release 1.3 byte
  for byte as released there and the low-power layout as in run 019.
* The low-power revision: specification (section The low-power revision)
  and review (R22 and R23), the base's power broken down by class (``make
  power_breakdown``), the layout in four attempts (run 019) with 11.07 mW of
  cell power against the goal of 11.5 mW and the base's 12.81 mW, every other
  target met, SIGNOFF PASS in release 1.4 (run 020), the project's own
  scripts and views passing, and an M9 strap pair under each bump column
  that the regular mesh misses, the grid that every slot revision has from
  release 1.7.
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
* The timing ECO: one round of threshold swaps on the failing paths, with no
  net, clock cell or placement touched, 422 swaps on the base of release 1.0
  (runs 007 and 008) and 1,213 on the base of run 028.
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
  ``GATE.S.1`` markers. In run 028 the same ECO on the new 1.2 GHz database
  takes 11 cells, the two more being inverters (``eco_read_or_nop`` and
  ``eco_opcode_high``) for the dispatch fix through the decoded READ's pin.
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

* The register-file derivative's starting utilization is 48.6%, 1.4 points
  under the requirements' 50% (run 028), a listed miss. The slot fixes its
  outline, its result banks are 321 um2 smaller than the SRAMs, and it is
  neither padded nor cut (R27). The floorplan check keeps 50% and reports
  the miss, which stands as a row of signoff/pending
  (``mxu_regfile_start_utilization``).
* The locked bench alone still lets one mutant of the derivative's wrapper
  through (result bank 2's read enable inverted), because none of its READs
  starts in bank 2. The read testbench kills it, and the locked bench stays
  as it is. The read testbench counts only on the derivative, and a drain
  that starts a READ one or two edges early is caught by its start edge
  alone, since the data is still right.
* The register-file derivative has 1,466 register-to-macro hold buffers
  against the base's 906, 1,284 of them in front of 257 of the result
  banks' 584 inputs (run 028). The arrangement of the banks changed that
  count by 88 at most (run 024). Its hold at FF is +9.6 ps against the
  base's +9.3 ps (run 028).
* Sign-off's rtl check rests 1,327 of 24,184 compare points (the activation
  stream's mask-bank byte ends) on 20,000 random cycles rather than a proof
  in the base and ECO revisions, 1,349 in the 1.2 GHz revision, 1,352 in
  stepping B, 1,331 in the compact revision, 1,348 in the low-power revision
  and 1,330 of 24,472 in the derivative (run 028). The project's
  equivalence check against the RTL is a full proof for the base's placed
  netlist (``make equivalence``), the ECO's netlists (``make
  eco_equivalence``) and the 1.2 GHz and compact revisions' routed netlists,
  and sign-off's equiv check proves each routed netlist equal to its
  synthesized one.
* DRC judges 243 of the deck's 258 rules in the base, ECO and low-power
  revisions, 245 in the 1.2 GHz, stepping B and compact revisions and 242 in
  the derivative (run 028). The markers in the rules that stock blocks break
  too are not judged (25,194 in 15 rules in the base and ECO revisions,
  25,470 in 13 in the 1.2 GHz revision and stepping B, 20,582 in 13 in the
  compact revision, 26,847 in 15 in the low-power revision and 27,184 in 16
  in the derivative), and the deck runs on 52 of the die's 256 windows (40 of
  196 in the compact revision).
* SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates. At 1.2 GHz the macros' own power would rise
  with the clock if their dynamic part does, which took the VDD drop of the
  1.2 GHz layout of release 1.1 to about 2.8% (an open estimate, not worked
  out again on the layout of run 028).
* The IR left to the top on VDD is 0.31 points at 1.2 GHz, in the 1.2 GHz
  revision and in stepping B (2.69% of 3%, run 028).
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
  9.3 ps in run 028). Stepping B routes its touched nets in a stage of its own
  (eco/stepping_b/layout.tcl), whose repair branch (threshold swaps and hold
  buffers) ran only on a test change, since stepping B needed none (0 swaps
  and 0 hold buffers in run 028).
* Stepping B's layout stage routed one net that the change does not touch
  (``net2566``) again, beside the 31 touched ones (run 028). The layout-change
  count lists it and passes, and why the router changed it was not traced.
* The common include no longer lists ``apb_prdata[24]`` as a constant
  output, because stepping B drives it, nor the base slot's bump points,
  because the compact revision has its own. Both moved into the released
  configurations (the bump points into signoff/mxu_slot_bumps.toml), which
  judge exactly what they judged before.
* The compact revision keeps 849 register-to-macro hold buffers against the
  base's 906 (run 028). Feeding the SRAM clocks one level higher in the tree
  cut them to 516 on the layout of run 016 but raised register skew from
  29.7 to 43.8 ps at SS, so only the sharing of feeds was taken. Two
  global-route edges stay over capacity after repair,
  one track each, as in the base (run 028), and were not traced to their
  nets in that run.
* The flow's IR check on the placed compact layout reads 2.75% on VSS
  against its placement limit of 2.5% (run 028), a listed miss and a project
  row of signoff/pending (``mxu_compact_place_ir``). The worst point is at
  the drain's output and skid clock gates in the north-east corner, the
  farthest point from the compact's VSS bumps, which the check prices with
  the clock load of 128 flip-flops each and one activity for every net. The
  limit keeps 0.5 points of the 3% for the flow's gap to sign-off, and
  sign-off's ir check judges the routed layout
  (VDD 2.71% and VSS 2.36%, run 028).
* The compact revision's shifted bump map was read with the flow's IR check
  on the placed layout only, not with sign-off's, and the grid, chosen before
  placement, was first read on the placed layout, since the flow's IR check
  needs placed cells.
* Stepping B's bench holds every READ and NOP to the start edge that the
  interface states and tries all 58 unmapped offsets, but it cannot reset a
  NOP while it runs, because a NOP completes at its start (netlist checks,
  section Stepping B bench).
* Stepping B's compare-point check against the 1.2 GHz netlist rests on the
  equivalence checker's list of differences, which its report marks as
  truncated although it holds all 217 points counted (run 028). The
  simulated comparison of the same netlists finds 215 of its 9,720 points
  differing, each in the same list.
* The low-power revision's skew at SS is 34.7 ps against the base's
  29.1 ps, because the smaller clock gates drive trees of their own behind
  them. It stays inside the limit of 46.9 ps (run 028).
* Synthesis gates 328 register bits behind 25 clock gates and leaves 128
  with a late or untimed enable (run 028). Of the 899 free-running register
  bits with an enable counted in run 019, about 355 keep their multiplexer
  because their enable takes in the core reset, which comes from its port
  through the reset synchronizer's bypass multiplexer, and the 128 APB
  counter bits because their enable crosses from ``pclk``. Gating those
  would take an RTL change, which the breakdown did not call for once the
  goal was met.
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
* The reset testbench does not test a write cut by ``rst_n``. Its
  ``presetn`` tests drop ``psel`` during the pulse, so it exercises neither
  the rule that no access is taken while ``presetn`` is low nor an access
  with an effect that ``presetn`` cuts. No test asserts both resets
  together, and the wait after a ``presetn`` release is bounded by the
  testbench, not measured.

signoff/pending holds two project rows, ``mxu_regfile_start_utilization``
and ``mxu_compact_place_ir`` (the derivative's starting utilization and the
compact revision's VSS drop at placement, above), and no 'tool:' row.
