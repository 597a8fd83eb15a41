# Lavender-MXU

Lavender-MXU is one tile of an inference accelerator's matrix unit. It
computes an output tile C = A x W of a signed INT8 matrix product with INT32
results on an array of 8 lanes by 4 columns. Both operands arrive packed, as
nonzero values plus bitmaps, and the tile skips every product in which either
operand is zero. Operands come in over a 128-bit fill link into two banked
operand buffers, commands over a 64-bit credit link, and results leave over a
128-bit drain link. An APB3 port reaches the registers. The block is flat,
with 16 SRAM macros, in the ASAP7 kit.

Five revisions share one outline, pin set, macro placement, bump map and,
from release 1.5, one M9 power pattern, so each drops into the same slot of
the array: the base at 1.067 GHz, an ECO
revision at 1.1 GHz made by a timing ECO on the base's routed database, a
1.2 GHz revision laid out anew from the frozen RTL, its stepping B, a
functional ECO that changes what software sees, and a low-power revision of
the base's function at 1.067 GHz that spends 11.07 mW in its cells on the
workload against the base's 12.81 mW (13.6% less), from a netlist with clock
gates on register enables and a layout priced by the workload's activity. A
register-file derivative drops into the same slot with the same pins, bumps
and M9 pattern and runs the base's function at 1.067 GHz with its four
result banks on the 1R1W register file, for a part whose memory list has no
single-port SRAM. A further compact revision lays out the base's function at
1.067 GHz in a 138.24 um square for a smaller die and does not fit the base's
slot.

<img src="doc/images/layout_lowpower.png" alt="Routed layout of the low-power revision" width="360">

The picture shows the low-power revision's routed layout
(`make REVISION=lowpower image_route LAYOUT_IMAGE_WIDTH=600`). The compact
revision's is in doc/images/layout_compact.png.

**Status.** Release 1.5 is commit 4e628f1, recorded in the commit that adds
run 022. It gives the base, ECO, 1.2 GHz and stepping B layouts the
low-power grid's two M9 strap pairs under the slot's bump columns at
x = 125 um and 150 um, with their supply pins and V8 vias, by a change of the
M9 and V8 masks alone, so all five slot revisions present one M9 power
pattern and every pad lies over a strap of its own rail. `make signoff` in a
clean checkout of 4e628f1 rebuilt all six revisions (the four start layouts,
the compact and the low-power layouts byte for byte those of release 1.4,
commit 24e32d6, run 020) and gave SIGNOFF PASS on five configurations and
SIGNOFF OPEN on the base's, on one frozen item that sign-off misjudges and
signoff/pending holds as a `tool:` row (see [Closed and open](#closed-and-open)).
Every project check passed, but the make exited with status 2 at its last
report, the slack into stepping B's changed compare points, whose rule named
a wrong folder; commit 83a42bd mends it. **Release 1.5.1 is commit 57dc46e**,
release 1.5 with that rule mended and no other change to the flow, layouts
or checks: `make signoff` in a clean checkout of it exited with status 0,
with the same six verdicts and all ten DEFs byte for byte those of run 022
(run 023). **Release 1.6 is commit e315f2f**: it adds the register-file
derivative (run 024) to the six revisions of release 1.5.1. `make signoff` in
a clean checkout of e315f2f exited with status 0 in 144 minutes, with the six
verdicts of release 1.5.1, SIGNOFF OPEN on the derivative on its power and IR
checks alone, which stop on the locked limits' SRAM power and stand as `tool:`
rows, and all eleven DEFs byte for byte those of runs 022 and 024 (run 025).
**Release 1.6.1 is commit b970cd0**: release 1.6 with the register-file
derivative signed off under its own locked limits and a read testbench
counted in its mutants. `make signoff` in a clean checkout of b970cd0 exited
with status 0 in 130 minutes, with SIGNOFF PASS on the derivative, the other
six verdicts of release 1.6, and all eleven DEFs byte for byte those of run
025 (run 027). The figures in the table come from the runs named; release
runs 022, 023, 025 and 027 gave the same.

## Targets and results

Each figure names the run that made it. Release run 022 gave the same
figures for every revision. Figures that rest on the kit's typical-only SRAM
views (SRAM timing, power and IR drop) are estimates. The last column says
whether a figure comes from the sign-off command (its check in parentheses)
or from a project script. Every figure, with each mode and corner, is in
[doc/results.rst](doc/results.rst).

| Target | Limit | Base, 1.067 GHz | ECO, 1.1 GHz | 1.2 GHz | Stepping B, 1.2 GHz | Compact, 1.067 GHz | Low-power | Register file, 1.067 GHz | Measured by |
|---|---|---|---|---|---|---|---| --- |---|
| Period | the revision's clock | 0.937 ns (run 009) | 0.909 ns (run 009) | 0.833 ns (run 013) | 0.833 ns (run 014) | 0.937 ns (run 016) | 0.937 ns (run 019) | 0.937 ns (run 024) | sign-off (`goals`) |
| Setup slack at SS, worst mode | no negative slack | +27.5 ps (run 009) | +12.8 ps (run 009) | +13.0 ps (run 013) | +13.0 ps (run 014) | +21.2 ps (run 016) | +20.0 ps (run 019) | +23.0 ps (run 024) | sign-off (`slack`) |
| Hold slack at SS and FF, worst corner | no negative slack | +9.4 ps (run 009) | +9.4 ps (run 009) | +9.3 ps (run 013) | +9.3 ps (run 014) | +10.1 ps (run 016) | +8.8 ps (run 019) | +6.9 ps (run 024) | sign-off (`slack`) |
| Port registers from their mean arrival at SS (port budgets) | within 5% of the period | pass (run 009) | pass (run 009) | 11.6 ps of 41.7 ps (run 013) | 11.6 ps of 41.7 ps (run 014) | 6.8 ps of 46.9 ps (run 016) | 16.0 ps of 46.9 ps (run 019) | 12.3 ps of 46.9 ps (run 024) | sign-off (`clocks`) |
| Clock insertion at SS, registers / SRAM clock pins | at most 350 ps | 259.6 / 308.3 ps (run 009) | 259.6 / 308.3 ps (run 009) | 278.4 / 322.8 ps (run 013) | 278.5 / 322.8 ps (run 014) | 293.7 / 327.3 ps (run 016) | 285.0 / 289.7 ps (run 019) | 280.4 / 325.5 ps (run 024) | project script |
| Clock skew at SS, late to late | none set | 24.0 ps (run 009) | 24.0 ps (run 009) | 33.8 ps (run 013) | 33.8 ps (run 014) | 31.8 ps (run 016) | 38.1 ps, at most 46.9 ps (run 019) | 41.0 ps (run 024) | project script |
| Clock slew at TT, worst register clock pin | at most 60 ps | 30.2 ps (run 015) | 30.2 ps (run 015) | 31.1 ps (run 015) | 31.1 ps (run 015) | 31.8 ps (run 016) | 47.0 ps (run 019) | 30.6 ps (run 024) | sign-off (`clocks`) |
| Clock slew at TT, worst SRAM clock pin, read or write (sign-off's parasitics) | none set (60 ps for register clock pins) | 57.0 ps (run 022) | 57.0 ps (run 022) | 56.9 ps (run 022) | 56.9 ps (run 022) | 56.5 ps (run 022) | 57.7 ps (run 022) | 56.6 ps, held to 60 ps (run 024) | project script |
| SLVT share of cells | at most 32% | 3.8% (run 009) | 4.7% (run 009) | 7.8% (run 013) | 7.8% (run 014) | 3.8% (run 016) | 2.2% (run 019) | 4.0% (run 024) | project script |
| Static IR drop at SS, VDD / VSS, supply points at the pads (estimate) | at most 3% per rail | 2.47% / 2.02% (run 021) | 2.49% / 2.05% (run 021) | 2.57% / 2.05% (run 021) | 2.57% / 2.05% (run 021) | 2.69% / 2.38% (run 016) | 2.41% / 2.07% (run 019) | 2.57% / 1.97% (run 026) | sign-off (`ir`) |
| Utilization, floorplan / routed | 50% starting (compact 65%) | 50.1% / 52.4% (run 009) | the base's floorplan | 50.0% / 52.6% (run 013) | the 1.2 GHz floorplan / 52.6% (run 015) | 65.1% / 68.0% (run 016) | 50.0% / 50.6% (run 019) | 48.8%, a listed miss / 51.4% (run 024) | project script |
| Die area | at most 24,700 um2 (compact 19,300 um2) | 24,693 um2 (run 009) | 24,693 um2 (run 009) | 24,693 um2 (run 013) | 24,693 um2 (run 014) | 19,110 um2 (run 016) | 24,693 um2 (run 019) | 24,693 um2 (run 024) | sign-off (`goals`) |
| Cells, synthesized / routed | about 48,000 (ceiling 96,000) | 45,619 / 51,631 (run 009) | the base's netlist / 51,631 (run 009) | 45,373 / 52,093 (run 013) | 45,158 / 52,101 (run 014) | 45,619 / 51,317 (run 016) | 45,576 / 50,767 (run 019) | 45,759 / 52,678 (run 024) | sign-off (`size`, `placement`) |
| Power on the workload (estimate) | none set | 30.4 mW (run 009) | 30.9 mW (run 009) | 32.4 mW (run 013) | 32.4 mW (run 014) | 30.4 mW (run 016) | 28.7 mW (run 019) | 32.3 mW (run 026) | sign-off (`power`) |
| Cell power on the workload, beyond the macros' assumed 17.6 mW (estimate) | low-power at most 11.5 mW | 12.81 mW (run 017) | 13.29 mW (run 009) | 14.82 mW (run 013) | 14.82 mW (run 014) | 12.85 mW (run 016) | 11.07 mW (run 019) | 13.06 mW beyond 19.2 mW (run 026) | sign-off (`power`, `goals`) |
| Routing layers | signals up to M7, M8 and M9 for power alone | pass (run 009) | pass (run 009) | pass (run 013) | pass (run 015) | pass (run 016) | pass (run 019) | pass (run 024) | project script |
| DRC, LVS, routing | clean | clean, 13 stock-block rules not judged (run 009) | clean, 13 not judged (run 009) | clean, 14 not judged (run 013) | clean, 14 not judged (run 014) | clean, 14 not judged (run 016) | clean, 13 not judged (run 019) | clean, 13 not judged (run 024) | sign-off (`drc`, `lvs`, `routing`) |
| Bench cycles, dense K=256 / K=256 at 50% density | at most 256 / 160 | 256 / 134 (run 009) | 256 / 134 (run 009) | 256 / 134 (run 013) | 256 / 134 (run 014) | 256 / 134 (run 016) | 256 / 134 (run 019) | 256 / 134 (run 024) | sign-off (`goals`) |
| Coverage, lines / branches | at least 90% | 100% / 100% (run 009) | 100% / 100% (run 009) | 100% / 100% (run 013) | 99.7% / 99.5% (run 014) | 100% / 100% (run 016) | 100% / 100% (run 019) | 100% / 100% (run 024) | sign-off (`coverage`) |
| Mutants killed, two sets | 85% and 70% | 30 of 30, 19 of 20 (run 009) | 30 of 30, 19 of 20 (run 009) | 30 of 30, 19 of 20 (run 013) | 30 of 30, 19 of 20 (run 014) | 30 of 30, 19 of 20 (run 016) | 30 of 30, 19 of 20 (run 019) | 30 of 30, 19 of 20 with the read testbench (run 026) | sign-off (`mutants`) |
| Equivalence with the RTL | proved | pass (run 009) | proved (run 009) | proved (run 013) | proved (run 014) | proved (run 016) | proved, own netlist (run 019) | proved, own RTL; wrapper proved against the released one (run 024) | sign-off (`equiv`, `rtl`) and project script |
| Scan shift through all 11 chains, no X after reset | pass | pass (run 009) | pass (run 009) | pass (run 013) | pass (run 014) | pass (run 016) | pass (run 019) | pass (run 024) | project script |
| Supply points on the bump map | every pad over a strap of its rail | pass, a strap under every column (run 021) | pass, the same (run 021) | pass, the same (run 021) | pass, the same (run 021) | pass, own map (run 016) | pass, a strap under every column (run 019) | pass, a strap under every column (run 024) | project script |
| Grid's metal-only change against release 1.4 | M9 and V8 alone | 2 strap pairs, 12 pin shapes, 28 V8 vias; M1 to M8 as released (run 021) | the same (run 021) | the same (run 021) | the same (run 021) | n/a | its own grid, the same M9 and V8 pattern (run 021) | its own grid, the same M9 and V8 pattern (run 024) | sign-off (`frozen`, one tool row) and project script |
| Slot: outline, core, macros, pins | as the base | reference | 0 changes (run 009) | 0 changes (run 013) | 0 changes, one listed exception (run 014) | own outline, pins in the base's order (run 016) | 0 changes (run 019) | 0 changes but the result banks, as arranged (run 024) | sign-off (`frozen`) and project script |
| ECO changes | ECO at most 3% of the base's cells, stepping B changed cones only | n/a | 422 swaps, 0.82% (run 009) | n/a | 9 cells added, 1 removed (run 014) | n/a | n/a | n/a | project script |
| Hold buffers | compact fewer than the base's | 2,697 (run 017) | n/a | n/a | n/a | 2,220 (run 016) | 1,814 (run 019) | 3,385 (run 024) | project script |
| Global-route edges over capacity after repair | compact no more than the base's | 4 (run 017) | n/a | n/a | n/a | 2 (run 016) | 2 (run 019) | 4 (run 024) | project script (the flow's log) |

## Closed and open

Every target in the table is met for every revision except one: the
register-file derivative's starting utilization is 48.8%, a listed miss
against the 50% that the floorplan check keeps, because the slot fixes the
outline and its register files are 321 um2 smaller than the SRAMs (run 024).
It is neither padded nor cut, and the miss stands as the project's own row
`mxu_regfile_start_utilization` in signoff/pending. From release 1.5 the
base, ECO, 1.2 GHz and stepping B layouts carry the low-power grid's two M9
strap pairs under the bump columns at x = 125 um (VDD) and 150 um (VSS), with
their supply pins and V8 vias, added by a change of the M9 and V8 masks alone
(`make grid`, run 021), so every pad of the slot's map lies over a strap of
its own rail and the top needs no wire above M9. The IR drop with the supply
points at the pads leaves the top 0.43 to 0.53 points on VDD (run 021). The
low-power revision meets its power goal with 0.43 mW to spare (run 019).

The register-file derivative is signed off under its own locked limits,
signoff/mxu_regfile.limits.toml (the base's, with the register files' 1.2 mW
alone), with SIGNOFF PASS on its released layout (run 026). Sign-off's power
on the workload is 32.26 mW against the base's 30.41 mW, and its IR drop at
the slot's supply points is 2.57% on VDD and 1.97% on VSS, leaving the top
0.43 and 1.03 points (estimates, run 026). A read testbench of the tile
(tests/read/mxu_read_tb.sv), with READs that start in each result bank and
right behind a tile's drain, kills the wrapper mutant that the locked bench
lets through (bank 2's read enable inverted), so the derivative's mutants
read 30 of 30 (run 026). The locked bench stays as it is. The result banks
stand in one column in the east band, chosen over two columns of two for
3.7 ps more setup slack at global route.

Open: sign-off's frozen check lists each new V8 via as a change of M8, the
layer of its lower landing, though the landing lies inside the M8 strap that
it joins. That item stands as a `tool:` row in signoff/pending for the base's
configuration and the three metal-only configurations, so the base's full
sign-off reads SIGNOFF OPEN on it alone; the project's own DEF comparison
(`make grid_checks`: every wire and via from M1 to M8 as released, each new
via landing within M8 and M9 straps of its net) stands in. The other open
items are limits of the checks rather than failures. Sign-off's rtl check
rests about 1,400 of 24,181 compare points on random simulation rather than
a proof, DRC samples windows (five draws covered both new strap pairs of the
base with their vias, run 021) and does not judge the rules that stock blocks
break too, SRAM
and power figures are estimates, and the timing models hold no path
exception. The low-power revision's skew at SS is 38.1 ps against the
base's 24.0 ps, inside the port registers' 46.9 ps, and 355 free-running
register bits keep their enable multiplexer, since their enable takes in the
core reset from its port. The full lists are in
[doc/results.rst](doc/results.rst).

## Tools

You need the installed sign-off command (`signoff`), OpenROAD-flow-scripts,
OpenROAD, Verilator and Python 3, plus the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which one runs each step. Only a SIGNOFF
PASS from `signoff` counts as signed off. The project's own scripts measure
what it does not.

## Building and testing

| Command | What it does |
|---|---|
| `make check` | The test command, as CI (`.ci/run`) runs it. It checks the RTL, testbench, coverage and mutants of the released RTL and of stepping B's patched copies, runs the flow through placement with its checks and their failing cases, equivalence, scan and the four-state check and the sign-off command's early checks, then does the same through placement for the compact revision, builds the low-power revision's floorplan with its strap check and failing case, and proves the register-file derivative's result bank wrapper against the released one, compares its sources, runs the read testbench on its RTL with its failing case, and builds its floorplan and placement with their checks, each with its failing case. 14.7 minutes (883 s) on 8 threads with an empty HOME on a clean checkout of b970cd0 beside release run 027, and 18.6 minutes (1117 s) on b1d39fc beside two sign-off runs of the derivative; 15.8 minutes (946 s) on 8 threads with an empty HOME on a clean checkout of 6aaf61b, the machine otherwise idle, and 13.5 minutes (811 s) on e315f2f beside release run 025, so the time varies by about two minutes from run to run; 15.4 minutes on 13fcba6, also beside a release run (run 024); 11.6 minutes before those steps on 6a45ee0, the machine otherwise idle (run 021). The steps are timed in doc/results.rst. |
| `make signoff` | All seven revisions from a clean checkout, the project's own scripts on each, the grid's metal-only change on the four slot layouts built with the base's grid with its checks, the derivative's wrapper proof, source comparison and locked bench, the hand-off views, then `signoff` on the seven configurations in signoff/ (the four slot layouts changed), the three metal-only frozen checks, the parasitics, DRC-window and SRAM clock slew reports, and the power breakdowns of the base, the low-power revision and the derivative. 130 minutes on 8 threads (run 027). |
| `make grid grid_checks` | The grid's metal-only change on the routed base, ECO, 1.2 GHz and stepping B databases, each into a results folder of its own beside its start, and its checks against the start layouts, each with its failing case. |
| `make synth floorplan place cts grt route final` | The base flow stage by stage. Each stage saves its database. Add `REVISION=1200`, `REVISION=compact`, `REVISION=lowpower` or `REVISION=regfile` for those revisions. Stepping B is built by `make stepping_b`. |
| `make handoff` | The hand-off views of all seven revisions in build/flow/handoff/. |
| `make wrapper_proof regfile_function` | The register-file derivative's result bank wrapper proved against the released one, and the locked bench, coverage and mutants on the derivative's RTL, with the read testbench counted in coverage and mutants. `make bench-read-simulator` runs the read testbench alone in the simulator. |
| `make power_breakdown SIGNOFF_DIR=build/signoff/NAME` | Sign-off's power of a configuration split by class (clock tree above and behind the gates, gates, flip-flops by unit, hold and repair buffers, logic by unit) with the busiest nets. |

Build output goes to `build/`. The results of every revision, the commands
behind each figure and the open items are in
[doc/results.rst](doc/results.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), the project's own checks in
[doc/test.rst](doc/test.rst), and the run records in [runs/](runs/runs.rst).
