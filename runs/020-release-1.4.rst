Release 1.4: sign-off of all six revisions
==========================================

Run: ``make signoff`` in a clean checkout of 24e32d6, eight threads,
94 minutes in all. It rebuilt the base from synthesis to GDS and ran
the project's own scripts on it, took sign-off's extraction of the base, ran
ECO round 1 and the ECO's own scripts, built the 1.2 GHz revision and
stepping B and ran their checks, built the compact revision and ran its
scripts, synthesized the low-power revision with its clock gates, laid it out
in the base's slot from the workload's port activity and ran its own scripts
with their failing cases, wrote the hand-off views of all six revisions with
their failing cases, and then ran ``signoff run`` with ``--record`` on the
six configurations, followed by the power breakdown of the base and the
low-power revision, the breakdown's failing case, and the slack into
stepping B's changed compare points with its failing case. The make exited
with status 0. SRAM timing, power and IR drop rest on the kit's
typical-only SRAM views and are estimates.

A first release run on e2ddd3f stopped after 6 minutes in the ECO's clock
comparison, which met the clock report's new slew line as an unparsed line
(``compare_clock: unparsed line in .../clock_slow.txt: CLOCK clk slow: slew
at most 84.4 ps ...``) and failed as a check that cannot read its input
must. Commit 24e32d6 has the comparison skip that line, and the run above
started again from an empty build folder.

All six configurations passed::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The low-power goal's line reads ``cell_power_mw 11.067 (at most 11.5)``, and
the power breakdown ends::

    POWER PASS: classes add up to 12.8139 mW, sign-off's cell power is 12.8139 mW
    POWER FAIL: instances.tsv line 1000: expected 6 fields, found 5
    POWER PASS: classes add up to 11.0666 mW, sign-off's cell power is 11.0666 mW

the second line being the breakdown's failing case on a copy of the base's
folder.

The DEFs, by md5::

    61143b96cd9ae93974d8893d80074683  columns4/6_final.def           (base)
    381b7a3a1b81dbe609a5bcfa4fb13ae9  columns4_eco/6_final.def       (ECO)
    cd86a966b226dadcbed60518ab23b963  columns4_1200/6_final.def      (1.2 GHz)
    a820bc8d64de81b2404378c75fe7b53d  columns4_1200b/6_final.def     (stepping B)
    11633211ec8075418fb269b4b9fb482d  columns4_compact/6_final.def   (compact)
    a3f538fdaa12411f56b884b2fd5f19c4  columns4_lowpower/6_final.def  (low-power)

The five layouts of release 1.3 are byte for byte those of release run 017,
and the low-power layout is byte for byte that of run 019's fourth attempt.
Every sign-off figure of the low-power configuration equals that of the full
sign-off run on attempt 4, but the RTL simulation's run time. The run wrote
16 figures of the low-power configuration to runs/signoff.csv, which is
committed with this record; the rows of the other five did not change. The
project's own scripts and their failing cases passed on all six revisions,
and the view check passed on all six sets of views and failed on each
broken abstract.

Before the release, ``scripts/check_straps.tcl`` was also run on the base's
floorplan, where it fails as it should: the VSS bumps at x = 150 um and the
VDD bumps at x = 125 um have no strap of their rail under their pad (nearest
135.76 and 116.76 um).

Low-power revision against the base
-----------------------------------

The base's figures are from this run and equal those of release run 017.
The low-power revision's are from this run and equal those of run 019's
fourth attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 017, this run)
     - Low-power (run 019, this run)
   * - Cell power on the workload (sign-off, estimate)
     - 12.81 mW
     - 11.07 mW, 1.74 mW (13.6%) less
   * - Clock tree: buffers above the gates / behind them / gates
     - 1.76 / 0.28 / 0.62 mW (2.65)
     - 1.20 / 0.51 / 0.23 mW (1.95)
   * - Sequential: free-running / gated flip-flops
     - 1.74 / 2.47 mW (4.21)
     - 1.34 / 2.45 mW (3.79)
   * - Logic / hold buffers / repair buffers
     - 4.99 / 0.35 / 0.58 mW (5.91)
     - 4.47 / 0.31 / 0.52 mW (5.29)
   * - Leakage
     - 0.31 mW
     - 0.20 mW
   * - Macros' read-data nets
     - 0.05 mW
     - 0.04 mW
   * - Whole block on the workload
     - 30.41 mW
     - 28.67 mW
   * - Cells, synthesized / routed
     - 45,619 / 51,631
     - 45,576 / 50,767
   * - Clock gates
     - 169
     - 194
   * - Clock buffers, BUFx12 / x8 / x6f / x4
     - 31 / 11 / 357 / 58
     - 0 / 10 / 324 / 189
   * - Clock wire, routed
     - 16,458 um
     - 17,174 um
   * - Hold buffers: scan shift / register to macro / macro to register / other
     - 816 / 865 / 0 / 1,016 (2,697)
     - 247 / 507 / 0 / 1,060 (1,814)
   * - Signal wire, routed
     - 347,008 um
     - 347,366 um
   * - Setup at SS, func / shift (sign-off)
     - +27.5 / +297.8 ps
     - +20.0 / +161.5 ps
   * - Hold at FF / SS (sign-off)
     - +9.4 / +31.5 ps
     - +8.8 / +35.4 ps
   * - Insertion at registers, SS / TT / FF
     - 259.6 / 193.4 / 158.0 ps
     - 285.0 / 202.9 / 157.6 ps
   * - Skew late to late, SS / TT / FF
     - 24.0 / 21.2 / 21.5 ps
     - 38.1 / 29.7 / 26.5 ps
   * - Clock slew at TT: sign-off (registers) / the flow (all clock pins)
     - 30.2 / 57.0 ps
     - 47.0 / 57.6 ps
   * - Static IR drop, VDD / VSS (sign-off, estimate)
     - 2.46% / 2.00%
     - 2.41% / 2.07%
   * - M9 straps per rail
     - 7
     - 9
   * - DRC
     - clean, 13 stock-block rules not judged (25,302 markers)
     - clean, 13 stock-block rules not judged (26,114 markers)

The base's clock slew by sign-off is from release run 015, which built the
same layout. Power rests on the macros' typical-only views and is an
estimate.

