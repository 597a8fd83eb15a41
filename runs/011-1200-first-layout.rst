The 1.2 GHz revision: first layout
==================================

Run: ``make revision_1200 revision_1200_scripts`` at df758ee (with the tool
settings of 596d54b), on eight threads, from the frozen RTL (a1a36f0) and the
routed base of run 009, whose DEF this run's base rebuild matched byte for
byte. The layout took under five minutes from the synthesized netlist to GDS.
SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
are estimates.

The plan in the specification (section The 1.2 GHz revision) put the fix in
synthesis: the base's netlist was built for 0.937 ns and left 80% of its
cells in RVT, and run 010 showed that every failing end at 0.833 ns is local
logic. This run tests that alone, with every other setting the base's.

Synthesis
---------

The base's synthesis script was run at two clocks before the layout, side by
side:

.. list-table::
   :header-rows: 1

   * - Clock for synthesis
     - Cells
     - Area (um2)
     - Estimate
     - LVT / RVT / SLVT
   * - 0.937 ns (the base)
     - 45,619
     - 10,840.5
     - met by 3 ps
     - 16.3% / 79.4% / 4.3%
   * - 0.833 ns
     - 45,389
     - 10,818.1
     - met by 2 ps
     - 18.9% / 72.9% / 8.3%
   * - 0.780 ns
     - 45,480
     - 10,830.6
     - missed by 35 ps (reset synchronizer to ``cmd_credit``)
     - 20.6% / 70.3% / 9.1%

At 0.780 ns the shortfall lies on a port path, whose budget shrinks with the
period, and the logic inside gains nothing that the layout could use, so the
revision synthesizes at its own period, 0.833 ns. That netlist has fewer
cells than the base's: synthesis spends Vt, not area, on the shorter clock.

Layout
------

.. list-table:: Flow figures by stage (SS setup at 0.833 ns, FF hold, flow's own parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Notes
   * - placement
     - +10.0
     - (ideal clock)
     - 48,379
     - 6.8%
     - utilization 50.8%
   * - clock tree and repair
     - +17.3
     - +10.0
     - 51,006
     - 9.2%
     - 2,177 hold buffers (base 1,883)
   * - global route and repair
     - +7.7
     - +10.4
     - 
     - 
     - 1,064 more hold buffers (base 814), overflow on 29 edges (27 on M6)
   * - routed
     - +7.3
     - +9.6
     - 52,093
     - 7.8%
     - 0 router violations, ``shift`` setup +213.7 ps

The outline and the signal pins came from the base's routed DEF, and the
macros landed where the base has them. The global route left 29 edges over
capacity against the base's 8, all on M5 and M6 around (63, 63) um, and the
detailed route cleared them.

Own scripts
-----------

::

    SLOT PASS: outline, core, macros and signal pins as in the base
    CELLS 52093 logic cells: LVT 20.9%, RVT 71.3%, SLVT 7.8%
    CELLS PASSED: SLVT 7.8% of cells, within 32%
    CLOCK clk slow: 7266 registers, insertion 278.4 ps (mean 257.7), skew 33.8 ps late to late
    CLOCK clk slow: 16 macro clock pins from 264.8 to 322.8 ps
    CLOCK clk typical: 7266 registers, insertion 204.1 ps (mean 190.9), skew 22.6 ps late to late
    CLOCK clk typical: 16 macro clock pins from 193.4 to 239.4 ps
    CLOCK clk fast: 7266 registers, insertion 165.8 ps (mean 153.1), skew 20.8 ps late to late
    CLOCK clk fast: 16 macro clock pins from 152.9 to 192.2 ps
    EQUIVALENCE PASS                      (routed netlist against the RTL, 32 s)
    SCAN PASS                             (11 chains, 0 wrong bits)
    XCHECK PASS                           (routed netlist)
    FLOORPLAN CHECK PASSED: 11 checks
    BUMPS PASS: the sources follow the bump map on this outline

Each failing case failed as it must: the SLVT limit at 1%, a moved bump
point, and a register file moved onto another for the slot check.

The tree's insertion at SS is 18.8 ps longer at the registers and 14.5 ps
longer at the SRAM clock pins than the base's (259.6 and 308.3 ps), and the
skew 9.8 ps wider. The latest SRAM clock pin keeps 27.2 ps under the limit of
350 ps.

The flow's final report prints a static drop of 11.77% at 186 mW, on the
kit's placeholder SRAM power and its default activity. Run 012 traces that
figure.

Sign-off
--------

``signoff run signoff/mxu_1200.toml`` (without ``--record``) on this layout,
on eight threads, 27 minutes::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for mxu_1200: run once with --record, and commit it
    figures: synth_cells=45373 die_area_um2=24693 power_mw=32.416 period_ns=0.833
             setup_slack_ns=0.012967 hold_slack_ns=0.009346
    SIGNOFF FAIL mxu_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check of the design passed. The one failure is the record check, which
wants a row for the new configuration in runs/signoff.csv, written by a run
with ``--record``. The release run gives that row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.937 ns (run 009)
     - 1.2 GHz, 0.833 ns
   * - Setup, SS, ``func`` / ``shift``
     - +27.5 / +297.8 ps
     - +13.0 / +220.3 ps
   * - Hold, FF / SS
     - +9.4 / +31.5 ps
     - +9.3 / +26.3 ps
   * - Worst setup end
     - accumulate
     - multiply (steering ``wt_held[5]`` to ``product[14]``, lane 3, column 0)
   * - Port registers from their mean arrival, SS (limit 5% of the period)
     - 9.9 ps
     - 11.6 ps (limit 41.7 ps)
   * - Power on the workload
     - 30.4 mW
     - 32.4 mW (cells 14.8 mW with 0.47 mW leakage, macros 17.6 mW)
   * - IR drop VDD / VSS
     - 2.46% / 2.00%
     - 2.56% / 2.04%
   * - Frozen against the routed base
     - 
     - 0 changes in ports, pins, pin order and outline
   * - RTL check
     - 1,381 of 24,181 compare points on random cycles
     - 1,365 of 24,181 on random cycles (5,960 of 7,325 registers' next states proved)
   * - DRC
     - 0 violations, 25,302 markers in 13 stock-block rules
     - 0 violations, 26,456 markers in 14 stock-block rules

The fourteenth rule is ``GATE.S.1``, with 11 markers around (27.4, 75.8) um,
one of the rules that stock blocks break too, so sign-off does not judge it.
It was not traced further. The power and drop came out as the plan in the
specification estimated (32.3 mW and about 2.6%).

What this run leaves: the setup margin at SS is 13.0 ps, the smallest of the
three revisions, and the hold margin at FF 9.3 ps.
