# Lavender-MXU

Lavender-MXU is one tile of an inference accelerator's matrix unit. It computes
an output tile C = A x W of a signed INT8 matrix product with INT32 results on
an array of 8 lanes by 4 columns, taking both operands packed as nonzero values
plus bitmaps and skipping the products in which either operand is zero. Operands
arrive over a 128-bit fill link into two banked operand buffers, commands over a
64-bit credit link, results leave over a 128-bit drain link, and an APB3 port
reaches the registers. The block is flat, with 16 SRAM macros, in the ASAP7 kit.
It ships in four revisions with the same outline, pins, macro placement and
bump map, so each drops into the same slot of the array. The base runs at
1.067 GHz (0.937 ns). The ECO revision runs at 1.1 GHz (0.909 ns), by a
timing ECO on the base's routed database. The 1.2 GHz revision (0.833 ns) is
synthesized and laid out anew from the frozen RTL in the base's outline and
pins. Stepping B of the 1.2 GHz revision changes what software sees (opcode
00 is a NOP fence, unmapped APB offsets are refused, `CONFIG` gives the
stepping) by a functional ECO on that revision's routed database. A fifth,
compact revision lays out the base's function at 1.067 GHz in a 138.24 um
square (19,110 um2, 22.6% below the base's 24,693 um2) at 65% starting
utilization, with pins in the base's order, a bump map and a grid of its own,
for a smaller die. It does not fit the base's slot.

![Routed layout of the compact revision](doc/images/layout_compact.png)

The picture is the compact revision's routed layout (`make REVISION=compact
image_route LAYOUT_IMAGE_WIDTH=600`). The 1.2 GHz revision's is in
doc/images/layout_1200.png, which stepping B keeps with nine cells added
(doc/images/stepping_b_changes.png), and the ECO revision's in
doc/images/layout_eco.png.

**Status.** Release 1.3 is commit 93d8130. All five revisions are signed
off there: `make signoff` in a clean checkout of that commit rebuilt the
base, the ECO, the 1.2 GHz revision, its stepping B and the compact revision
and gave SIGNOFF PASS on signoff/mxu.toml (base, 1.067 GHz),
signoff/mxu_eco.toml (ECO, 1.1 GHz), signoff/mxu_1200.toml (1.2 GHz),
signoff/mxu_1200b.toml (1.2 GHz, stepping B) and signoff/mxu_compact.toml
(compact, 1.067 GHz), with the project's own scripts passing on each
(release run 017). The four layouts of release 1.2 (commit 7866141, run 015)
are byte for byte the same in release 1.3, as are those of release 1.1
(commit 1884783, run 013) and release 1.0 (commit 8be06a9, run 009) that
they hold. See [Closed and open](#closed-and-open).

## Targets and results

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
are estimates. "Sign-off" names a check of the sign-off command; the other
figures come from the project's own scripts.

### Base revision, 1.067 GHz (0.937 ns)

Figures from release run 009 (`make signoff` in a clean checkout of 8be06a9,
RTL frozen at a1a36f0). Its layout is byte for byte that of release run 006,
and release runs 013 (commit 1884783), 015 (commit 7866141) and 017 (commit
93d8130) gave the same figures.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | +27.5 ps (func), +297.8 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +9.4 ps (FF), +31.5 ps (SS) | sign-off, `slack` |
| Clock insertion delay, SS | at most 350 ps | 259.6 ps at registers, 308.3 ps at SRAM clock pins | `make clock_report` |
| Clock skew, SS | | 24.0 ps late to late | `make clock_report` |
| SLVT share of cells | at most 32% | 3.8% | `make utilization_route` |
| Static IR drop per rail, SS | at most 3% | VDD 2.46%, VSS 2.00% | sign-off, `ir` (bumps as in signoff/mxu_slot_bumps.toml) |
| Die area, 50% starting utilization in a square outline | at most 24,700 um2 | 24,693 um2 (157.14 um square), 50.1% at the floorplan, 52.4% routed | sign-off, `goals`; `make check_floorplan` |
| Cells | about 48,000 (ceiling 96,000) | 45,619 synthesized, 51,631 routed | sign-off, `size`, `placement` |
| Dense K=256 tile | at most 256 cycles | 256 | sign-off, `goals` (testbench `dense`) |
| K=256 at 50% density, slowest tile | at most 160 cycles | 134 | sign-off, `goals` (testbench `workload`) |
| DRC, LVS, routing | clean | 0 violations (13 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Scan shift, all 11 chains | pattern through every chain | pass, 727/726 flops on clk, 57 on pclk | `make scan` |
| Control outputs after reset | no X | pass (RTL and netlist) | `make xcheck` |
| Power on the workload | | 30.4 mW | sign-off, `power` |

### ECO revision, 1.1 GHz (0.909 ns)

Figures from release run 009, the same as those of run 008, which records ECO
round 1 (eco/round1.tcl) on the routed base, and of release runs 013 (commit
1884783), 015 (commit 7866141) and 017 (commit 93d8130).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | +12.8 ps (func), +297.8 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +9.4 ps (FF), +31.5 ps (SS) | sign-off, `slack` |
| Period | at most 0.909 ns | 0.909 ns | sign-off, `goals` |
| Clock insertion delay, SS | at most 350 ps, no longer than the base's | 259.6 ps at registers, 308.3 ps at SRAM clock pins, as the base | `make eco_clock_report` |
| Clock insertion delay, FF | at most 350 ps, no longer than the base's | 158.0 ps at registers, 184.4 ps at SRAM clock pins, as the base | `make eco_clock_report` |
| Clock skew, SS | | 24.0 ps late to late, as the base | `make eco_clock_report` |
| SLVT share of cells | at most 32% | 4.7% | `make eco_utilization` |
| ECO-changed instances | at most 3% of the base's | 422 of 51,631 standard cells (0.82%), all threshold swaps; fill and taps unchanged | `make eco_count` |
| Frozen: function, outline, macros, pins, clock tree | unchanged | 0 changes in ports, logic, clock_tree, pins, pin_order and outline | sign-off, `frozen` |
| Equivalence with the frozen RTL | proved | round 1's and the final netlist proved; sign-off's equiv and rtl pass | `make eco_equivalence`; sign-off, `equiv`, `rtl` |
| Static IR drop per rail, SS | at most 3% | VDD 2.48%, VSS 2.02% | sign-off, `ir` |
| Die area | at most 24,700 um2 | 24,693 um2 | sign-off, `goals` |
| Throughput, dense and 50% density | 256 and 160 cycles | 256, 134 | sign-off, `goals` |
| DRC, LVS, routing | clean | 0 violations (13 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Scan shift, all 11 chains, and no X after reset | pass | pass on the ECO's routed netlist | `make eco_scan_xcheck` |
| Power on the workload at 0.909 ns | | 30.9 mW | sign-off, `power` |

### 1.2 GHz revision (0.833 ns)

Figures from release run 013 (`make signoff` in a clean checkout of
1884783, RTL frozen at a1a36f0), whose layout is byte for byte that of run
011, the first layout of this revision. Release runs 015 (commit 7866141)
and 017 (commit 93d8130) gave the same layout and figures.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | +13.0 ps (func), +220.3 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +9.3 ps (FF), +26.3 ps (SS) | sign-off, `slack` |
| Period | at most 0.833 ns | 0.833 ns | sign-off, `goals` |
| Clock insertion delay, every corner | at most 350 ps | SS 278.4 ps at registers, 322.8 ps at SRAM clock pins; TT 204.1 and 239.4 ps; FF 165.8 and 192.2 ps | `make REVISION=1200 clock_report` |
| Clock skew, every corner | port registers within 5% of the period (41.7 ps) of their mean | late to late 33.8 ps (SS), 22.6 ps (TT), 20.8 ps (FF); port registers within 11.6 ps (SS) | `make REVISION=1200 clock_report`; sign-off, `clocks` |
| SLVT share of cells | at most 32% | 7.8% (LVT 20.9%, RVT 71.3%) | `make REVISION=1200 utilization_route` |
| Static IR drop per rail, SS | at most 3% | VDD 2.56%, VSS 2.04% | sign-off, `ir` |
| Same slot as the base: outline, core, macros, pins | unchanged | 0 changes in ports, pins, pin_order and outline; outline, core, 16 macros and 444 signal pins as the base | sign-off, `frozen`; `make REVISION=1200 check_slot` |
| Die area, 50% starting utilization in a square outline | at most 24,700 um2 | 24,693 um2 (157.14 um square, the base's), 50.0% at the floorplan, 52.6% routed | sign-off, `goals`, `placement`; `make REVISION=1200 check_floorplan` |
| Cells | about 48,000 (ceiling 96,000) | 45,373 synthesized, 52,093 routed | sign-off, `size`, `placement` |
| Dense K=256 tile, K=256 at 50% density | 256 and 160 cycles | 256, 134 | sign-off, `goals` |
| DRC, LVS, routing | clean | 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Equivalence with the frozen RTL | proved | routed netlist proved; sign-off's equiv and rtl pass | `make revision_1200_scripts`; sign-off, `equiv`, `rtl` |
| Scan shift, all 11 chains, and no X after reset | pass | pass on the routed netlist | `make revision_1200_scripts` |
| Supply points on the bump map | as the base | pass | `make REVISION=1200 check_bumps` |
| Power on the workload at 0.833 ns | | 32.4 mW | sign-off, `power` |

### 1.2 GHz revision, stepping B (0.833 ns)

Figures from run 014 (commit cc0ed5c, with the run's own scripts added by
the following commits), a functional ECO on the routed database of the
1.2 GHz revision as released in 1.1, and from release runs 015 (`make
signoff` in a clean checkout of 7866141) and 017 (commit 93d8130), which
gave the same layout and figures. Stepping B's RTL is frozen at cc0ed5c,
the commit of its patch.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | +13.0 ps (func), +216.3 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +9.3 ps (FF), +26.3 ps (SS) | sign-off, `slack` |
| Period | at most 0.833 ns | 0.833 ns | sign-off, `goals` |
| Clock insertion delay, every corner | at most 350 ps, equal to the 1.2 GHz revision's | SS 278.5 ps at registers, 322.8 ps at SRAM clock pins; TT 204.1 and 239.4 ps; FF 165.8 and 192.2 ps; within 0.1 ps of the 1.2 GHz revision | `make REVISION=1200b stepping_b_clock` |
| Clock skew, every corner | port registers within 41.7 ps of their mean; equal to the 1.2 GHz revision's | late to late 33.8 ps (SS), 22.6 ps (TT), 20.8 ps (FF), as released; port registers within 11.6 ps (SS) | `make REVISION=1200b stepping_b_clock`; sign-off, `clocks` |
| SLVT share of cells | at most 32% | 7.8% | `make REVISION=1200b stepping_b_utilization` |
| Static IR drop per rail, SS | at most 3% | VDD 2.56%, VSS 2.04% | sign-off, `ir` |
| Frozen against the released 1.2 GHz layout: ports, pins, pin order, outline, placement, clock tree | unchanged | 0 changes, with the removed tie cell of `apb_prdata[24]` as the one listed exception | sign-off, `frozen` |
| ECO changes | changed cones only, no start cell moved | 9 cells added, 1 removed, 0 resized, 0 moved, 10 pins reconnected; 13 fill and decap cells removed and 21 added; 28 nets routed again, all touched ones, 0 untouched | `make REVISION=1200b stepping_b_layout_count` |
| Equivalence with stepping B's RTL | proved | routed netlist proved; sign-off's equiv (routed against synthesized) and rtl pass | `make REVISION=1200b stepping_b_checks`; sign-off, `equiv`, `rtl` |
| Compare points against the released netlist | only those the change must alter | 217 of 32,013 differ, each in the list eco/stepping_b/changed_points.txt | `make REVISION=1200b stepping_b_changed_points` |
| Same slot as the base | unchanged | outline, core, 16 macros and 444 signal pins as the base; supply points on the bump map | `make REVISION=1200b check_slot check_bumps` |
| Die area | at most 24,700 um2 | 24,693 um2 | sign-off, `goals` |
| Cells | about 48,000 (ceiling 96,000) | 45,158 synthesized, 52,101 routed | sign-off, `size`, `placement` |
| Dense K=256 tile, K=256 at 50% density | 256 and 160 cycles | 256, 134 | sign-off, `goals` |
| DRC, LVS, routing | clean | 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.5%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Scan shift, all 11 chains, and no X after reset | pass | pass on the routed netlist | `make REVISION=1200b stepping_b_checks` |
| Power on the workload at 0.833 ns | | 32.4 mW | sign-off, `power` |

### Compact revision, 1.067 GHz (0.937 ns), 65% starting utilization

Figures from run 016, attempt 5 (the layout of commit 6b36f8d, RTL frozen at
a1a36f0, the base's synthesized netlist), and from release run 017 (`make
signoff` in a clean checkout of 93d8130), which gave the same layout and
figures. Against the base, the die is 19,110 um2 against 24,693 um2 (22.6%
smaller) and the workload takes 30.45 mW against 30.41 mW (estimates). Run
017 holds the full comparison with the base.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, every mode | no negative slack | +21.2 ps (func), +304.0 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +10.1 ps (FF), +27.2 ps (SS) | sign-off, `slack` |
| Clock insertion delay, every corner | at most 350 ps | SS 293.7 ps at registers, 327.3 ps at SRAM clock pins; TT 215.5 and 239.3 ps; FF 171.1 and 189.9 ps | `make REVISION=compact clock_report` |
| Clock skew, every corner | port registers within 5% of the period (46.9 ps) of their mean | late to late 31.8 ps (SS), 22.6 ps (TT), 19.2 ps (FF); port registers within 6.8 ps (SS) | `make REVISION=compact clock_report`; sign-off, `clocks` |
| SLVT share of cells | at most 32% | 3.8% (LVT 15.7%, RVT 80.5%) | `make REVISION=compact utilization_route` |
| Static IR drop per rail, SS | at most 3% | VDD 2.69%, VSS 2.38% (bumps in signoff/mxu_compact.toml); the flow at placement 2.25% and 2.04%, and 2.31% and 2.12% with the bump map moved by 25 um | sign-off, `ir`; `make REVISION=compact ir_place` |
| Die area, 65% starting utilization in a square outline | at most 19,300 um2 | 19,110 um2 (138.24 um square), 65.1% at the floorplan, 68.0% routed | sign-off, `goals`; `make REVISION=compact check_floorplan` |
| Cells | about 48,000 (ceiling 96,000) | 45,619 synthesized (the base's netlist), 51,317 routed | sign-off, `size`, `placement` |
| Hold buffers | fewer than the base's 2,697 | 2,220 (188.6 um2): 220 on scan shift paths (base 816), 929 register to macro (865), 0 macro to register (0), 1,071 other (1,016) | `make REVISION=compact hold_buffers` |
| Global route after repair | no more edges over capacity than the base's 4 | 2, each one track, traced to their nets (run 016) | the flow's log, `scripts/trace_overflow.tcl` |
| Pins: fill west, drain east, command and APB north, none south | the base's order on each edge | 444 signal pins, in the base's order | `make REVISION=compact check_floorplan` |
| Dense K=256 tile, K=256 at 50% density | 256 and 160 cycles | 256, 134 | sign-off, `goals` |
| DRC, LVS, routing | clean | 0 violations (14 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Equivalence with the frozen RTL | proved | routed netlist proved; sign-off's equiv and rtl pass | `make REVISION=compact compact_scripts`; sign-off, `equiv`, `rtl` |
| Scan shift, all 11 chains, and no X after reset | pass | pass on the routed netlist | `make REVISION=compact compact_scripts` |
| Supply points on the bump map | as the compact bump map | pass | `make REVISION=compact check_bumps` |
| Power on the workload | | 30.4 mW | sign-off, `power` |

The block is flat, so there is no flat timing across a hierarchy to check.

## Using the repository

You need the installed sign-off command (`signoff`), OpenROAD-flow-scripts,
OpenROAD, Verilator and Python 3, plus the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which one runs each step.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: locked limits, RTL, testbench, coverage and mutants, for the released RTL and for stepping B's patched copies; the flow through placement with its floorplan and constraint checks, each also run on a bad input; equivalence of the placed netlist with the RTL; the four-state and scan shift runs; and the sign-off command's early checks on the placed layout; then the compact revision's floorplan and placement with its utilization, floorplan, constraint and IR checks, their failing cases, and its early checks (`make REVISION=compact compact_check`). About 8 to 14 minutes on 8 threads (.ci/run took 13 min 31 s on a clean checkout of 93d8b9a and 12 min 2 s on 93d8130 with an empty HOME, each while a sign-off run shared the machine). |
| `make signoff` | All five revisions from a clean checkout: the base to GDS, the ECO on its routed database, the 1.2 GHz revision in the base's slot, stepping B on the 1.2 GHz revision's routed database, the compact revision, the project's own scripts on each, the hand-off views, then the sign-off command on signoff/mxu.toml, signoff/mxu_eco.toml, signoff/mxu_1200.toml, signoff/mxu_1200b.toml and signoff/mxu_compact.toml with `--record`, and the slack into stepping B's changed compare points. 83 minutes on 8 threads (run 017). |
| `make synth floorplan place cts grt route final` | The base flow stage by stage, at `COLUMNS=4`. Each stage saves its database, and `make clean_STAGE` restarts from it. With `REVISION=1200`, the same for the 1.2 GHz revision (build/flow/results/asap7/mxu/columns4_1200/), which needs the base's routed DEF. |
| `make stepping_b stepping_b_scripts` | Stepping B from the released 1.2 GHz database: the RTL patch applied to a copy and synthesized, the netlist change, the layout stage and GDS (build/flow/results/asap7/mxu/columns4_1200b/), then its own checks (`make REVISION=1200b stepping_b_checks`): equivalence with its RTL, the compare points against the released netlist, layout changes, insertion and skew against the released revision, utilization, scan shift, the four-state check, the floorplan, bump and slot checks, with their failing cases. |
| `make stepping_b_function` | Stepping B's sources from their patches (`make stepping_b_sources`), then the sign-off command's lock, design, bench, coverage and mutants on signoff/mxu_1200b.toml. Part of `make check`. |
| `make revision_compact revision_compact_scripts` | The compact revision to GDS (build/flow/results/asap7/mxu/columns4_compact/, `REVISION=compact` for its stages), then its own checks (`make REVISION=compact compact_scripts`): scan shift, the four-state check and equivalence on its routed netlist, insertion and skew at SS, TT and FF, starting and routed utilization with the SLVT limit, the floorplan, pin, layer and bump checks, the hold-buffer report and the IR check at placement, each with its failing case. About 4 minutes on 8 threads. |
| `make hold_buffers`, `make ir_place` | Hold buffers of a routed layout by class, with area and place; the flow's IR drop of a placed layout at the bump map's points, as planned and moved by half a pitch. |
| `make revision_1200 revision_1200_scripts` | The 1.2 GHz revision to GDS, then its own checks: scan shift, the four-state check and equivalence on its routed netlist, insertion and skew at SS, TT and FF, utilization with the SLVT limit, the floorplan, bump and slot checks, with their failing cases. |
| `make worst_paths` | The worst setup and hold ends of the routed base on sign-off's extraction, at 0.937, 0.909 and 0.833 ns, by class (runs 007 and 010). |
| `make eco` | Copies the routed base and runs the ECO rounds in eco/, the routing of touched nets, the final database and GDS (build/flow/results/asap7/mxu/columns4_eco/). |
| `make eco_scripts` | The ECO's own checks: changed-instance count, equivalence of each round, insertion against the base, utilization and Vt shares, floorplan and bump checks, scan shift and the four-state check, with their failing cases. |
| `make handoff` | The hand-off views of all five revisions in build/flow/handoff/base/, eco/, 1200/, 1200b/ and compact/: database, GDS, abstract LEF with supply pins, a Liberty model for each corner and mode, netlist, SPEF and SDC, and a check of their ports ([doc/integration.rst](doc/integration.rst)). |
| `make check_bumps` | The IR drop check's supply points against the bump map on the routed outline. |
| `make timing_STAGE utilization_STAGE clock_report image_route eco_image eco_map` | Timing per mode and corner, utilization and Vt shares, insertion delay and skew, and the pictures. |

Build output goes to `build/`. The specification, with the floorplan, clock
tree, power grid, budgets and scan plan, is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/test.rst](doc/test.rst), and the run records in [runs/](runs/runs.rst).

## Checks

The sign-off command makes every check that it lists (`signoff help checks`),
and the project writes none of them. The project's own scripts measure what it
does not: utilization and Vt shares (`scripts/report_utilization.tcl`), the
floorplan and routing targets (`scripts/check_floorplan.tcl`), every endpoint
constrained and every constraint matched in the flow
(`scripts/check_constraints.tcl`), clock insertion delay and skew
(`scripts/report_clock.tcl`, and `scripts/compare_clock.py` for the ECO
against the base), the ECO's changed instances (`scripts/count_eco_changes.py`),
the bump map (`scripts/check_bumps.py`), hold buffers by class
(`scripts/report_hold_buffers.tcl`), the flow's IR drop at the bumps
(`scripts/report_ir.tcl`), the operand band's channels and M6 crossings
(`scripts/report_band.py`), the 1.2 GHz revision's outline,
macros and pins against the base (`scripts/check_slot.py`), stepping B's compare
points by simulation (`scripts/compare_points.py`) and its layout changes
(`scripts/count_layout_changes.py`), the hand-off views
(`scripts/check_views.tcl`), the scan shift through every chain
(`tests/scan/`) and the four-state check after reset (`tests/xcheck/`).

## Closed and open

Closed:

- Release 1.3 at commit 93d8130: `make signoff` from a clean checkout, all
  five revisions signed off (run 017), the four layouts of release 1.2 byte
  for byte as released there and the compact layout as in run 016.
- Release 1.2 at commit 7866141 (run 015), release 1.1 at commit 1884783
  (run 013) and release 1.0 at commit 8be06a9 (run 009) stay as released.
- The base revision at 0.937 ns, the ECO revision at 0.909 ns and the
  1.2 GHz revision at 0.833 ns, each with SIGNOFF PASS and the project's own
  scripts passing.
- The timing ECO: one round of 422 threshold swaps on the failing paths,
  with no net, clock cell or placement touched (runs 007 and 008).
- The 1.2 GHz revision's starting point (run 010), plan (specification,
  section The 1.2 GHz revision) and first layout (run 011), which met every
  target on the first attempt.
- The flow's IR drop figure, now within 0.3 points of sign-off's, and the
  layout tool's 4.4 ps setup gap, traced to its timing of equal gate inputs
  and removed from the project's timing reports (run 012).
- The hand-off views of all four revisions (`make handoff`) and the
  integration notes in [doc/integration.rst](doc/integration.rst).
- Stepping B of the 1.2 GHz revision: specification and review (R14 to R18),
  the bench patch, the RTL patch (frozen at cc0ed5c), the netlist change and
  layout stage on the released database, SIGNOFF PASS on
  signoff/mxu_1200b.toml and its own scripts passing (runs 014 and 015), with the
  layout readings of the released 1.2 GHz revision's overflow and `GATE.S.1`
  markers.
- Stepping B's bench now holds every READ and NOP to the start edge that the
  interface guide states, and tries all 58 unmapped offsets.
- The compact revision: specification (section The compact revision) and
  review (R19 to R21), the layout in five attempts (run 016) with global
  route overflow after repair at 2 edges against the base's 4 and hold
  buffers at 2,220 against 2,697, every target met, SIGNOFF PASS in release
  1.3 (run 017), and the project's own scripts and views passing.
  Its grid has a strap of each rail under every bump column, so its bumps
  feed their straps directly.

Open, and what limits each:

- Sign-off's rtl check rests 1,381 of 24,181 compare points (the activation
  stream's mask-bank byte ends) on 20,000 random cycles rather than a proof,
  in the base and ECO revisions, 1,365 in the 1.2 GHz revision and 1,371 in
  the compact revision. The project's equivalence check against the RTL is a
  full proof for the base's placed netlist (`make equivalence`), the ECO's
  netlists (`make eco_equivalence`) and the 1.2 GHz and compact revisions'
  routed netlists, and sign-off's equiv check proves each routed netlist
  equal to its synthesized one.
- DRC judges 245 of the deck's 258 rules in the base and ECO revisions and
  244 in the 1.2 GHz revision. The markers in the rules that stock blocks
  break too are not judged (25,302 in 13 rules, and 26,456 in 14 with
  `GATE.S.1` in the 1.2 GHz revision, 21,178 in 14 in the compact
  revision), and the deck runs on 52 of the die's 256 windows (40 of 196 in
  the compact revision).
- SRAM timing, power and IR drop rest on the kit's typical-only SRAM views,
  so those figures are estimates. At 1.2 GHz the macros' own power would rise
  with the clock if their dynamic part does, which would take the VDD drop to
  about 2.8% (an open estimate).
- In the base's slot, two bump columns of the bump map lie beyond their
  strap: the VSS bumps at x = 150 um, 14.24 um from the strap at 135.76 um,
  and the VDD bumps at x = 125 um, 8.24 um from the strap at 116.76 um. The
  IR check feeds those straps as if a connection above M9 reached them
  (integration notes, section Power). The compact revision's grid has a strap
  of each rail under every bump column, so it does not have this item.
- The timing models hold no path exception, so the top must bound the
  crossings between `clk` and `pclk`, the resets and `scan_out` in `func`
  itself (integration notes, section What the timing models leave out). The
  shift constraints bound those crossings to 937 ps in every revision,
  because the base's constraints are frozen. The view check compares the
  models' ports with the layout, not their arcs or values.
- For output budgets, OpenSTA counts from the reference register's late clock
  arrival with no reconvergence credit, and the router from its early one
  with the credit, so the router's output slacks read about 25 ps below
  sign-off's (run 012). No setting of the router changes that, and the flow's
  output figures stay pessimistic by that much.
- The flow's own repair keeps the router's default timing of equal gate
  inputs, which reads setup up to 8 ps low and hold up to 8 ps high on single
  arcs. The repair's 10 ps hold margin covers it (run 012).
- The flow's IR figure reads 0.2 to 0.26 points below sign-off's, so a grid
  planned on it needs 0.3 points of margin (run 012).
- The abstract blocks M1 to M8 over the whole die, so the top cannot route
  over the block below M9.
- ECO round 1 changed no wire, so the branch of eco/route.tcl that routes
  touched nets again has never run on this design, and no round repairs
  hold (round 1 checks that hold at FF stays at least 5 ps, and it stayed
  at 9.4 ps). Stepping B routes its touched nets in a stage of its own
  (eco/stepping_b/layout.tcl), whose repair branch (threshold swaps and hold
  buffers) ran only on a test change, since stepping B needed none.
- The common include no longer lists `apb_prdata[24]` as a constant output,
  because stepping B drives it, nor the base slot's bump points, because the
  compact revision has its own. Both moved into the released configurations
  (the bump points into signoff/mxu_slot_bumps.toml), which judge exactly
  what they judged before.
- The compact revision's register-to-macro hold buffers (929) are not fewer
  than the base's (865). Feeding the SRAM clocks one level higher in the tree
  cut them to 516 but raised register skew from 29.7 to 43.8 ps at SS, so
  only the sharing of feeds was taken (run 016). Two global-route edges stay
  over capacity after repair, one track each, at an activation bank's pin
  face and in the activation staging's fan-out; both routed clean.
- The compact revision's shifted bump map was read with the flow's IR check
  on the placed layout only, not with sign-off's, and the grid, chosen
  before placement, was first read on the placed layout, since the flow's IR
  check needs placed cells.
- Stepping B's bench holds every READ and NOP to the start edge that the
  interface states and tries all 58 unmapped offsets, but it cannot reset a
  NOP while it runs, because a NOP completes at its start (netlist checks,
  section Stepping B bench).
- The compare-point check against the released netlist rests on the
  equivalence checker's list of differences, which its report marks as
  truncated although it holds all 217 points counted. The simulated
  comparison finds the same 217.

No sign-off item is pending, so there is no signoff/pending list.
