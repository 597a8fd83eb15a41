# Lavender-MXU

Lavender-MXU is one tile of an inference accelerator's matrix unit. It computes
an output tile C = A x W of a signed INT8 matrix product with INT32 results on
an array of 8 lanes by 4 columns, taking both operands packed as nonzero values
plus bitmaps and skipping the products in which either operand is zero. Operands
arrive over a 128-bit fill link into two banked operand buffers, commands over a
64-bit credit link, results leave over a 128-bit drain link, and an APB3 port
reaches the registers. The block is flat, with 16 SRAM macros, in the ASAP7 kit
at 1.067 GHz (0.937 ns). A later timing ECO is to raise it to 1.1 GHz.

![Routed layout at four columns](doc/images/layout.png)

**Status.** The base revision at 1.067 GHz is signed off: a layout rebuilt
from a clean checkout of commit d38388d (RTL frozen at a1a36f0) gives
SIGNOFF PASS on every check of the sign-off command, and the project's own
scripts pass (release run 006). The 1.1 GHz ECO revision is not started. See
[Open items](#open-items).

## Targets and results

All figures are from release run 006 (`make signoff` in a clean checkout of
d38388d) unless the run column says otherwise. SRAM timing, power and IR drop
rest on the kit's typical-only SRAM views and are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup at SS, 0.937 ns, every mode | no negative slack | +27.5 ps (func), +297.8 ps (shift) | sign-off, `slack` |
| Hold at SS and FF, every mode | no negative slack | +9.4 ps (FF), +31.5 ps (SS) | sign-off, `slack` |
| Setup at 0.909 ns (ECO target) | no negative slack | -15.2 ps, 21 endpoints (routed, flow report) | run 004 |
| Clock insertion delay, SS | at most 350 ps | 259.6 ps at registers, 308.3 ps at SRAM clock pins | `make clock_report` |
| Clock skew, SS | | 24.0 ps late to late | `make clock_report` |
| SLVT share of cells | at most 32% | 3.8% | `make utilization_route` |
| Static IR drop per rail, SS | at most 3% | VDD 2.46%, VSS 2.00% | sign-off, `ir` (bumps as in signoff/mxu.toml) |
| Starting utilization, square outline | 50% | 50.1% (157.14 um square die), 52.4% routed | `make check_floorplan`, sign-off `placement` |
| Cells | about 48,000 (ceiling 96,000) | 45,619 synthesized, 51,631 routed | sign-off, `size`, `placement` |
| Dense K=256 tile | at most 256 cycles | 256 | testbench `dense` |
| K=256 at 50% density, slowest tile | at most 160 cycles | 134 | testbench `workload` |
| DRC, LVS, routing | clean | 0 violations (13 stock-block rules not judged), LVS clean, 0 router violations | sign-off, `drc`, `lvs`, `routing` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30, 19 of 20 | sign-off, `coverage`, `mutants` |
| Scan shift, all 11 chains | pattern through every chain | pass, 727/726 flops on clk, 57 on pclk | `make scan` |
| Control outputs after reset | no X | pass (RTL and netlist) | `make xcheck` |
| Power on the workload | | 30.4 mW | sign-off, `power` |

The block is flat, so there is no flat timing across a hierarchy to check.

## Using the repository

You need the installed sign-off command (`signoff`), OpenROAD-flow-scripts,
OpenROAD, Verilator and Python 3, plus the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which one runs each step.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: locked limits, RTL, testbench, coverage and mutants; the flow through placement with its floorplan and constraint checks, each also run on a bad input; equivalence of the placed netlist with the RTL; the four-state and scan shift runs; and the sign-off command's early checks on the placed layout. About 20 minutes on 8 threads. |
| `make signoff` | Every stage from a clean checkout to GDS, the project's own scripts on the routed tile, then the whole sign-off command. About 35 minutes on 8 threads. |
| `make synth floorplan place cts grt route final` | The flow stage by stage, at `COLUMNS=4`. Each stage saves its database, and `make clean_STAGE` restarts from it. |
| `make handoff` | The hand-off views in build/flow/handoff/: GDS, abstract LEF, a timing model for each corner, netlist, SPEF and SDC, and a check of their ports. |
| `make timing_STAGE utilization_STAGE clock_report image_route` | Timing per mode and corner, utilization and Vt shares, insertion delay and skew, and the layout picture. |

Build output goes to `build/`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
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
(`scripts/report_clock.tcl`), the scan shift through every chain
(`tests/scan/`) and the four-state check after reset (`tests/xcheck/`).

## Open items

- The 1.1 GHz revision by timing ECO is not started. The routed base tile
  misses 0.909 ns by 15.2 ps on 21 endpoints.
- The hand-off views (`make handoff`) hold the functional mode only. The
  timing models leave out exceptions that use `-to` (the scan-output and
  crossing bounds), and the LEF blocks every layer over the die.

No sign-off item is pending, so there is no signoff/pending list.
