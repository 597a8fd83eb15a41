# Lavender-MXU

Lavender-MXU is one tile of an inference accelerator's matrix unit. It computes
an output tile C = A x W of a signed INT8 matrix product with INT32 results on
an array of 8 lanes by 4 columns, taking both operands packed as nonzero values
plus bitmaps and skipping the products in which either operand is zero. Operands
arrive over a 128-bit fill link into two banked operand buffers, commands over
a 64-bit credit link, results leave over a 128-bit drain link, and an APB3 port
reaches the registers. The block is flat, with 16 SRAM macros, in the ASAP7
kit at 1.067 GHz (0.937 ns); a later timing ECO raises it to 1.1 GHz.

![Placement at four columns](doc/images/placement.png)

**Status: not signed off.** The RTL, testbench and flow through placement are
in place. Clock tree, routing, GDS and the full sign-off run are open; see
[Open items](#open-items).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Dense K=256 tile, compute cycles | at most 256 | 256 | testbench `dense`, RTL STATUS_RTL |
| K=256 at 50% density, slowest tile | at most 160 | 134 | testbench `workload`, RTL STATUS_RTL |
| Cells | about 48,000 (ceiling 96,000) | 45,289 synthesized, 48,268 placed | runs 002, RTL 251e5de |
| Starting utilization, square outline | 50% | 50.2% (156.87 um square) | runs 002 |
| Setup at SS, 0.937 ns, placed | WNS no worse than -47 ps at placement | +27.0 ps, TNS 0 | runs 002 (estimate: typical-only SRAM views) |
| Setup at SS, 0.909 ns, placed | (ECO target) | -1.0 ps, one endpoint | runs 002 (estimate) |
| SLVT share | at most 32% | 3.5% placed | runs 002 |
| Clock insertion delay | at most 350 ps | not yet measured | |
| Static IR drop per rail | at most 3% | not yet measured | |
| Hold at FF, DRC, LVS | clean | not yet run | |

## Using the repository

You need the installed sign-off command (`signoff`), OpenROAD-flow-scripts,
OpenROAD, Verilator and Python 3, plus the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and which one runs each step.

| Command | What it does |
|---|---|
| `make check` | The test command, as CI runs it: locked limits, RTL and testbench, mutants, the flow through placement with its floorplan and constraint checks, equivalence of the placed netlist with the RTL, and the sign-off command's early checks on the placed layout. |
| `make synth floorplan place` | Synthesis, floorplan with scan flip-flops, macros, pins, taps and power grid, and placement, at `COLUMNS=4`. |
| `make timing_place utilization image_place` | Placed timing per mode and period, utilization and SLVT share, and the placement picture. |
| `signoff run signoff/mxu.toml` | The sign-off command, every check. |

Build output goes to `build/`. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst), and the run records in
[runs/](runs/runs.rst).

## Checks

The sign-off command makes every check that it lists (`signoff help checks`).
The project's own scripts measure what it does not: utilization and SLVT
share, the floorplan targets, clock insertion delay and skew, the scan shift
through every chain and the four-state check after reset.

## Open items

The open items with their figures are listed in
[signoff/pending](signoff/pending).
