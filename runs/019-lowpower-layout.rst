Low-power layout: four attempts
===============================

Run: ``make REVISION=lowpower finish`` in copies of the project's working
tree, each with a build folder of its own, on 8 threads, from the base's
synthesized netlist (attempts 1 to 3) and from the low-power synthesis
(attempt 4, the settings of commit 63f5120). Each attempt was read with
``signoff run signoff/mxu_lowpower.toml --only power -D results=FOLDER`` on
an output folder of its own, and split by class with
``scripts/report_power.py``. Clock figures come from ``scripts/report_clock.tcl``
on the routed database with the flow's extraction, worst paths from
``scripts/report_worst_paths.tcl`` at SS and 0.937 ns, and hold buffers from
``scripts/report_hold_buffers.tcl``. The base's figures are those of its
release layout (run 017), read again with sign-off's power check. Power
rests on the macros' typical-only views and is an estimate.

The goal is at most 11.5 mW of cell power (sign-off's power less the
macros' assumed 17.6 mW) against the base's 12.81 mW. Attempt 4 reads
11.07 mW and closes every other target that was read here. It is the layout
that release 1.4 builds (run 020).

Power by class
--------------

.. list-table:: Cell power on the workload by class (mW, sign-off's power check)
   :header-rows: 1

   * - Class
     - Base
     - 1
     - 2
     - 3
     - 4
   * - Clock buffers above the gates
     - 1.76 (186)
     - 1.45 (164)
     - 1.30 (116)
     - 1.37 (149)
     - 1.20 (128)
   * - Clock buffers behind the gates
     - 0.28 (271)
     - 0.56 (342)
     - 0.53 (407)
     - 0.46 (338)
     - 0.51 (395)
   * - Clock gates
     - 0.62 (169)
     - 0.21 (169)
     - 0.20 (169)
     - 0.24 (169)
     - 0.23 (194)
   * - Flip-flops, free-running
     - 1.74 (1,367)
     - 1.75
     - 1.76
     - 1.68
     - 1.34 (1,039)
   * - Flip-flops behind a gate
     - 2.47 (5,958)
     - 2.46
     - 2.47
     - 2.42
     - 2.45 (6,286)
   * - Hold buffers
     - 0.35 (2,697)
     - 0.30 (1,966)
     - 0.31 (1,925)
     - 0.37 (2,010)
     - 0.31 (1,814)
   * - Repair buffers
     - 0.58
     - 0.58
     - 0.58
     - 0.50
     - 0.52
   * - Logic
     - 4.99
     - 4.90
     - 4.98
     - 4.33
     - 4.47
   * - Macros' read-data nets
     - 0.05
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - Clock, sequential, combinational (sign-off)
     - 2.65, 4.21, 5.91
     - 2.22, 4.20, 5.79
     - 2.03, 4.23, 5.87
     - 2.07, 4.10, 5.20
     - 1.95, 3.79, 5.29
   * - Leakage
     - 0.31
     - 0.23
     - 0.28
     - 0.18
     - 0.20
   * - Cell power
     - 12.81
     - 12.25
     - 12.17
     - 11.42
     - **11.07**

Cell counts are in parentheses. The clock classes follow the netlist from
``clk`` and ``pclk`` through buffers and clock gates.

Clock tree and timing
---------------------

.. list-table:: Clock tree of clk and the flow's routed timing
   :header-rows: 1

   * - Figure
     - Base
     - 1
     - 2
     - 3
     - 4
   * - Clock buffers, BUFx12 / x8 / x6f / x4
     - 31 / 11 / 357 / 58
     - 111 / 18 / 324 / 53
     - 0 / 26 / 358 / 139
     - 0 / 12 / 417 / 58
     - 0 / 10 / 324 / 189
   * - Tree wire (tree builder's figure)
     - 15,510 um
     - 15,705 um
     - 16,212 um
     - 15,519 um
     - 16,670 um
   * - Insertion at registers, SS / TT / FF
     - 259.6 / 193.4 / 158.0 ps
     - 289.5 / 217.0 / 176.6 ps
     - 280.5 / 201.2 / 157.5 ps
     - 284.4 / 199.7 / 154.8 ps
     - 285.0 / 202.9 / 157.6 ps
   * - SRAM clock pins, latest at SS
     - 308.3 ps
     - 309.8 ps
     - 310.9 ps
     - 312.1 ps
     - 289.7 ps
   * - Skew at SS, late to late
     - 24.0 ps
     - 29.3 ps
     - 32.4 ps
     - 33.2 ps
     - 38.1 ps
   * - Clock slew at TT, worst pin
     - 57.0 ps
     - 56.9 ps
     - 57.4 ps
     - 58.4 ps
     - 57.6 ps
   * - Flow's routed setup / hold slack
     - +17.7 / +10.5 ps
     - +12.5 / +7.9 ps
     - +23.0 / +10.2 ps
     - +10.9 / +9.5 ps
     - +13.0 / +9.3 ps
   * - Routed signal wire
     - 347,008 um
     - 351,922 um
     - 350,662 um
     - 356,439 um
     - 347,366 um
   * - Global-route edges over capacity, first route / after repair
     - 8 / 4
     - 24 / 9
     - 29 / 16
     - 27 / 10
     - 14 / 2

The worst TT slew is at an SRAM read clock pin in every attempt
(``groups[1].opbuf.value_banks``), on the feed buffers that two SRAMs share,
as in the base (57.0 ps at ``groups[0].opbuf.value_banks[3]``). Every
attempt routed with no router violation. The edges over capacity are one
track each (``scripts/trace_overflow.tcl`` on the congestion reports).
Attempt 4's two edges after repair lie at x = 25.7 um, y = 45.0 and 47.3 um,
at the pin face of the west band's second operand column (the weight stream's
``value_banks[3]``), the same two edges as two of the base's four.

.. list-table:: Worst setup classes at SS (flow's extraction, 0.937 ns)
   :header-rows: 1

   * - Attempt
     - Worst
     - Ends below 20 ps
     - Classes of the worst ends
   * - 1
     - +12.9 ps, multiply
     - 19
     - multiply, accumulate
   * - 2
     - +23.6 ps, multiply
     - 0
     - multiply, accumulate
   * - 3
     - +11.7 ps, multiply
     - 31
     - multiply, stream unpack
   * - 4
     - +13.9 ps, scheduler pick loop
     - 37
     - scheduler pick loop, accumulate, multiply, stream unpack

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Base
     - 1
     - 2
     - 3
     - 4
   * - Scan shift
     - 816
     - 137
     - 153
     - 176
     - 247
   * - Register to macro input
     - 865
     - 846
     - 715
     - 879
     - 507
   * - Other
     - 1,016
     - 983
     - 1,057
     - 955
     - 1,060
   * - All
     - 2,697
     - 1,966
     - 1,925
     - 2,010
     - 1,814

Attempt 1: smaller gates and a thinner tree
-------------------------------------------

The first attempt took the two clock levers and the scan chain order. Clock
gates stayed at x3 or below and out of SLVT, the tree was built from BUFx8,
BUFx6f and BUFx4 to 75 ps at SS with a BUFx12 at the root, the SRAMs shared
feeds two by two, and the scan chains were ordered along the clock leaves.
Recovery ran on the global route with a margin of 10 ps.

The gates fell from 0.62 to 0.21 mW and the tree above them from 1.76 to
1.45 mW, but the trees behind the gates doubled (0.28 to 0.56 mW), and
recovery changed nothing. The netlist showed why: the root cell roots every
tree behind a gate too, and 110 BUFx12 stood behind the gates (0.27 mW). The
recovery's table showed no move at all, because the flow bars the fractional
sizes (xp) and most logic was already at its smallest allowed cell. The scan
order removed 679 of the base's 816 scan-shift hold buffers. The scan
reorder first stopped on a clock inverter (CKINVDCx16) that repair had put on
a chain, and climbs those inverters now.

Next: a BUFx6f root.

Attempt 2: a BUFx6f root
------------------------

With the BUFx6f root the BUFx12 left the tree (0 against 111), and the tree
above the gates fell to 1.30 mW. Cell power fell to 12.17 mW, 0.64 mW below
the base's, still 0.67 mW above the goal. The logic was unchanged at
4.98 mW, so the next attempt took the logic's levers.

Next: the workload's activity priced in placement, the tree and repair, and
recovery with the fractional sizes freed.

Attempt 3: priced placement and recovery
----------------------------------------

Placement, the clock tree and the global route's repair priced the
workload's port activity, and recovery could use the fractional sizes. The
recovery resized about 12,300 cells (7,800 down, 3,400 to a higher
threshold), and the logic fell from 4.98 to 4.33 mW. Its first run kept a
margin of -2 ps and left 9.0 ps on the global route, which read 8.0 ps
routed, under the 10 ps floor. The margin was raised to 1 ps from the same
clock tree, and the routed setup read +10.9 ps. Cell power was 11.42 mW,
0.08 mW under the goal, too little to stand against any later change.

Next: the free-running registers' enables gated in synthesis.

Attempt 4: the clock-gated netlist
----------------------------------

The fourth attempt took attempt 3's settings and the low-power synthesis,
which puts 328 free-running bits behind 25 new clock gates. The free-running
flip-flops fell from 1.68 to 1.34 mW and the tree above the gates to
1.20 mW, since 328 fewer clock pins hang on it, while the logic rose by
0.14 mW against attempt 3. The 194 gates together cost 0.23 mW, 0.01 mW less
than attempt 3's 169. Cell power is
11.07 mW, 1.74 mW (13.6%) below the base's and 0.43 mW under the goal. The
register-to-macro hold buffers fell to 507, and the skew at SS rose to
38.1 ps, inside the port registers' 46.9 ps.

Sign-off of attempt 4
---------------------

The full sign-off run on attempt 4's layout (``signoff run
signoff/mxu_lowpower.toml -j 6``, in a copy of the project, 16 minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mxu_lowpower (not signed off): 28 passed; failed: record;
     not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed too. ``record`` fails because runs/signoff.csv has no
row for the new configuration until a release run writes it, and ``lock`` was
not applicable because the copy had no locked files beside it. The goals'
line reads ``cell_power_mw 11.067 (at most 11.5)``, the slack check
``setup/func/SS 0.019955 ns`` and ``hold/func/FF 0.008783 ns``, the clocks
check ``slew/func/TT 46.958 ps (at most 60)`` and
``port_skew/func/SS/clk 0.016012 ns (at most 0.04685)``, and the IR check
``drop/VDD 2.4135 %`` and ``drop/VSS 2.0665 %``.

Not checked or not kept
-----------------------

A second run of attempt 1 with hold repaired again after recovery was laid
out but not read with the power check, since its recovery made no move
either. The separate shares of the priced placement and of recovery in
attempt 3 were not measured, since both went in together. The flow's power
report was not annotated with the workload's activity and was not used.
The edges over capacity of attempts 1 to 3 (9 to 16 after repair) were
counted but not traced to their nets; those layouts are not released.
