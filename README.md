# Lavender-MXU

Lavender-MXU is one tile of an inference accelerator's matrix unit. It
computes an output tile C = A x W of a signed INT8 matrix product with INT32
results on an array of 8 lanes by 4 columns. Both operands arrive packed, as
nonzero values plus bitmaps, and the tile skips every product in which either
operand is zero. Operands come in over a 128-bit fill link into two banked
operand buffers, commands over a 64-bit credit link, and results leave over a
128-bit drain link. An APB3 port reaches the registers. The block is flat,
with 16 SRAM macros, in the ASAP7 kit.

Five revisions share one outline, pin set, macro placement, bump map and M9
power pattern, so each drops into the same slot of the array: the base at
1.067 GHz, an ECO revision at 1.1 GHz made by a timing ECO on the base's
routed database, a 1.2 GHz revision laid out anew in the base's slot, its
stepping B, a functional ECO that changes what software sees, and a low-power
revision of the base's function at 1.067 GHz from a netlist with clock gates
on register enables and a layout priced by the workload's activity. A
register-file derivative drops into the same slot with the same pins, bumps
and M9 pattern and runs the base's function at 1.067 GHz with its four
result banks on the 1R1W register file, for a part whose memory list has no
single-port SRAM. A further compact revision lays out the base's function at
1.067 GHz in a 137.70 um square for a smaller die and does not fit the base's
slot.

<img src="doc/images/layout_lowpower.png" alt="Routed layout of the low-power revision" width="360">

The picture shows the low-power revision's routed layout
(`make REVISION=lowpower image_route LAYOUT_IMAGE_WIDTH=600`). The compact
revision's is in doc/images/layout_compact.png.

**Status.** Release 1.7.1 is commit 17b6b1a, recorded in the commit that
adds run 029. It is release 1.7 (commit 40c35bd, run 028) with the landing
checks in groups side by side and its documents; nothing that a layout or a
sign-off run reads differs. Every revision in it is laid out from its RTL:
the base, 1.2 GHz, compact and low-power revisions from the RTL in rtl/,
stepping B from that RTL with its patch, and the derivative from it with its
register-file result bank wrapper; the ECO revision and stepping B are ECOs
on the routed base and 1.2 GHz databases of the same run. The slot
revisions' grid lays the M9 strap pairs under the bump columns at x = 125
and 150 um. Run 029, one `make signoff` from a clean checkout of 17b6b1a,
exited with status 0 with SIGNOFF PASS on all seven configurations and every
DEF byte for byte run 028's, and signoff/pending holds no 'tool:' row. Open:
two listed misses (the derivative's starting utilization and the compact
revision's VSS drop at placement) and the items under Closed and open below.
The grid's metal-only change of release 1.5 (eco/grid.mk,
eco/grid_straps.tcl, signoff/mxu_metal_only.toml and the three `*_metal`
configurations) is in the tree outside the build and CI and runs at commit
6fcd3b4.

## Targets and results

Every figure comes from run 028, the release run of 1.7, whose layouts
run 029 (release 1.7.1) rebuilt byte for byte with the same sign-off
figures. Figures that rest
on the kit's typical-only SRAM views (SRAM timing, power and IR drop) are
estimates. The last column says whether a figure comes from the sign-off
command (its check in parentheses) or from a project script. Every figure,
with each mode and corner, is in [doc/results.rst](doc/results.rst).

| Target | Limit | Base, 1.067 GHz | ECO, 1.1 GHz | 1.2 GHz | Stepping B, 1.2 GHz | Compact, 1.067 GHz | Low-power | Register file, 1.067 GHz | Measured by |
|---|---|---|---|---|---|---|---|---|---|
| Period | the revision's clock | 0.937 ns | 0.909 ns | 0.833 ns | 0.833 ns | 0.937 ns | 0.937 ns | 0.937 ns | sign-off (`goals`) |
| Setup slack at SS, worst mode | no negative slack | +17.7 ps | +12.2 ps | +21.8 ps | +21.8 ps | +25.6 ps | +21.9 ps | +24.1 ps | sign-off (`slack`) |
| Hold slack at SS and FF, worst corner | no negative slack | +9.3 ps | +9.3 ps | +8.6 ps | +8.6 ps | +9.5 ps | +7.4 ps | +9.6 ps | sign-off (`slack`) |
| Port registers from their mean arrival at SS (port budgets) | within 5% of the period | 5.9 ps of 46.9 ps | 5.9 ps of 45.5 ps | 8.4 ps of 41.7 ps | 8.4 ps of 41.7 ps | 9.1 ps of 46.9 ps | 9.9 ps of 46.9 ps | 20.8 ps of 46.9 ps | sign-off (`clocks`) |
| Clock insertion at SS, registers / SRAM clock pins | at most 350 ps | 267.8 / 308.7 ps | 267.8 / 308.7 ps | 272.5 / 295.1 ps | 272.5 / 295.1 ps | 255.3 / 299.2 ps | 281.5 / 313.3 ps | 269.9 / 300.0 ps | project script |
| Clock skew at SS, late to late | none set | 29.1 ps | 29.1 ps | 32.3 ps | 32.3 ps | 30.5 ps | 34.7 ps | 40.7 ps | project script |
| Clock slew at TT, worst register clock pin | at most 60 ps | 30.7 ps | 30.7 ps | 31.5 ps | 31.5 ps | 30.8 ps | 46.2 ps | 30.7 ps | sign-off (`clocks`) |
| Clock slew at TT, worst SRAM clock pin, read or write (sign-off's parasitics) | none set (60 ps for register clock pins) | 56.8 ps | 56.8 ps | 56.8 ps | 56.8 ps | 56.8 ps | 57.2 ps | 56.7 ps | project script |
| SLVT share of cells | at most 32% | 3.6% | 6.0% | 10.8% | 10.8% | 6.1% | 2.5% | 5.9% | project script |
| Static IR drop at SS, VDD / VSS, supply points at the pads (estimate) | at most 3% per rail | 2.60% / 1.93% | 2.64% / 1.96% | 2.69% / 2.04% | 2.69% / 2.04% | 2.71% / 2.36% | 2.42% / 2.05% | 2.58% / 1.92% | sign-off (`ir`) |
| Utilization, floorplan / routed | 50% starting (compact 65%) | 49.8% / 52.4% | the base's floorplan | 50.0% / 52.5% | the 1.2 GHz floorplan / 52.5% | 65.3% / 68.3% | 49.8% / 50.3% | 48.6%, a listed miss / 50.9% | project script |
| Die area | at most 24,700 um2 (compact 19,300 um2) | 24,693 um2 | 24,693 um2 | 24,693 um2 | 24,693 um2 | 18,961 um2 | 24,693 um2 | 24,693 um2 | sign-off (`goals`) |
| Cells, synthesized / routed | about 48,000 (ceiling 96,000) | 44,805 / 50,736 | the base's netlist / 50,736 | 45,153 / 51,935 | 45,523 / 51,945 | 44,805 / 50,891 | 44,523 / 49,683 | 44,673 / 51,234 | sign-off (`size`, `placement`) |
| Power on the workload (estimate) | none set | 30.3 mW | 30.9 mW | 32.6 mW | 32.6 mW | 30.6 mW | 28.8 mW | 32.0 mW | sign-off (`power`) |
| Cell power on the workload, beyond the macros' assumed 17.6 mW (estimate) | low-power at most 11.5 mW | 12.74 mW | 13.30 mW | 15.02 mW | 15.02 mW | 13.04 mW | 11.19 mW | 12.78 mW beyond 19.2 mW | sign-off (`power`, `goals`) |
| Routing layers | signals up to M7, M8 and M9 for power alone | pass | pass | pass | pass | pass | pass | pass | project script |
| DRC, LVS, routing | clean | clean, 15 stock-block rules not judged | clean, 15 not judged | clean, 13 not judged | clean, 13 not judged | clean, 13 not judged | clean, 15 not judged | clean, 16 not judged | sign-off (`drc`, `lvs`, `routing`) |
| Bench cycles, dense K=256 / K=256 at 50% density | at most 256 / 160 | 256 / 134 | 256 / 134 | 256 / 134 | 256 / 134 | 256 / 134 | 256 / 134 | 256 / 134 | sign-off (`goals`) |
| Coverage, lines / branches | at least 90% | 100% / 100% | 100% / 100% | 100% / 100% | 99.7% / 99.5% | 100% / 100% | 100% / 100% | 100% / 100% | sign-off (`coverage`) |
| Mutants killed, two sets, with the reset testbench | 85% and 70% | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off (`mutants`) |
| Equivalence with the RTL | proved | pass | proved | proved | proved | proved | proved, own netlist | proved, own RTL | sign-off (`equiv`, `rtl`) and project script |
| Scan shift through all 11 chains, no X after reset | pass | pass | pass | pass | pass | pass | pass | pass | project script |
| Supply points on the bump map | every pad over a strap of its rail | pass, a strap under every column | pass, the same | pass, the same | pass, the same | pass, own map | pass, the same | pass, the same | project script |
| M9 power pattern | the same in every slot revision | reference | the same | the same | the same | n/a | the same | the same | project script |
| Slot: outline, core, macros, pins | as the base | reference | 0 changes | 0 changes | 0 changes, one listed exception | own outline, pins in the base's order | 0 changes | 0 changes but the result banks, as arranged | sign-off (`frozen`) and project script |
| ECO changes | ECO at most 3% of the base's cells, stepping B changed cones only | n/a | 1,213 swaps, 2.39% | n/a | 11 cells added, 1 removed | n/a | n/a | n/a | project script |
| Hold buffers | compact fewer than the base's | 2,522 | n/a | n/a | n/a | 2,392 | 1,931 | 3,046 | project script |
| Global-route edges over capacity after repair | compact no more than the base's | 2 | n/a | n/a | n/a | 2 | 9 | 4 | project script (the flow's log) |

## Closed and open

Every target in the table is met for every revision, with two listed misses
that stand as the project's own rows in signoff/pending. The register-file
derivative starts at 48.6% utilization against the 50% that the floorplan
check keeps, because the slot fixes the outline and its register files are
321 um2 smaller than the SRAMs, and it is neither padded nor cut. The
compact revision's VSS drop on the placed layout reads 2.75% in the flow's
check against its 2.5% margin, at the drain's clock gates in the north-east
corner, the farthest point from its VSS bumps, while sign-off reads 2.36% on
the routed layout (run 028). Neither check is loosened, and each must report
its miss.

Closed in release 1.7.1: one `make signoff` of the release from a clean
checkout, with SIGNOFF PASS on all seven (run 029). Closed in release 1.7:
the reset behaviour of review findings R30 and R31
in every revision and in stepping B's patch, the reset testbench counted in
every configuration's mutants and coverage, every layout signed off (run
028), and the slot's M9 strap pairs built by the grid itself, with no
'tool:' row in signoff/pending. The interface guide also gives the READ
beat rate, the value of bits outside register fields, INT32 wrap, the bank
rows that a core reset leaves undefined, the edge of the first initial
credit, the APB access time and when `row_range` is set. CI runs its checks
in groups side by side and takes 13.8 minutes (a766600, the machine
otherwise idle), within its 20-minute aim; 19.8 minutes on 17b6b1a beside
run 029.

Open: the reset testbench cuts no write, never meets the APB slave in reset
with an access, and asserts the two resets one at a time. Sign-off's rtl
check rests part of the compare points on random simulation rather than a
proof, DRC samples windows and does not judge the rules that stock blocks
break too, SRAM and power figures are estimates, and the timing models hold
no path exception. Pin positions along each edge follow the base's
placement and differ from those of release 1.6.1, so the top must take the
new abstracts. The full lists are in [doc/results.rst](doc/results.rst).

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
| `make check` | The test command, as CI (`.ci/run`) runs it. Two groups run side by side, each a serial make whose output lines carry its name. The function group checks the RTL, testbench, coverage and mutants of the released RTL and of stepping B's patched copies, and runs the reset testbench with its failing case. The layout group runs the flow through placement with its checks (the strap check included) and their failing cases, equivalence, scan, the four-state check and the sign-off command's early checks; then three groups side by side on the base's placement: the compact revision through placement with the same checks, the low-power revision's floorplan with its strap check and failing case, and the register-file derivative's wrapper proof against the released result banks, its source comparison, its read testbench with its failing case, and its floorplan and placement with their checks, each with its failing case. It fails if any group fails, once all have ended. 13.8 minutes (826 s) on 8 threads per run with an empty HOME on a clean checkout of a766600, the machine otherwise idle, and 19.8 minutes (1187 s) on 17b6b1a beside run 029's sign-off runs; the same checks run one after another took 25.9 minutes (1552 s) on 18e86d1. The steps are timed in doc/results.rst. |
| `make signoff` | All seven revisions from a clean checkout, the project's own scripts on each, the derivative's wrapper proof, source comparison and locked bench, the hand-off views, then `signoff` with `--record` on the seven configurations in signoff/, the SRAM clock slew report, the power breakdowns of the base, the low-power revision and the derivative, and the slack into stepping B's changed compare points. 254 minutes on 8 threads from a clean checkout of 17b6b1a, with CI beside its second and third sign-off runs (run 029). |
| `make synth floorplan place cts grt route final` | The base flow stage by stage. Each stage saves its database. Add `REVISION=1200`, `REVISION=compact`, `REVISION=lowpower` or `REVISION=regfile` for those revisions. Stepping B is built by `make stepping_b`. |
| `make handoff` | The hand-off views of all seven revisions in build/flow/handoff/. |
| `make wrapper_proof regfile_function` | The register-file derivative's result bank wrapper proved against the released one, and the locked bench, coverage and mutants on the derivative's RTL, with the read testbench counted in coverage and mutants. `make bench-read-simulator` runs the read testbench alone in the simulator. |
| `make bench-reset-simulator` | The reset testbench (tests/reset/mxu_reset_tb.sv) in the simulator on the released RTL: reset pulses that hold no clock edge against a due credit, a stalled drain beat and an APB access, and APB reads cut by core resets. `make bench-reset-simulator-fails` shows it failing on copies without the retimed-reset gates and the refusal flag. |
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
