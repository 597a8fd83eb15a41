Release 1.1: sign-off of all three revisions
============================================

Run: ``make signoff`` in a clean checkout of 1884783, eight threads, 97
minutes in all. It rebuilt the base from synthesis to GDS and ran the
project's own scripts on it, took sign-off's extraction of the base, ran ECO
round 1 with its routing and final stages and the ECO's own scripts, built
the 1.2 GHz revision from its own synthesis in the base's slot and ran its
own scripts, wrote the hand-off views of all three revisions with their
failing cases, and then ran ``signoff run`` with ``--record`` on
signoff/mxu.toml (21 minutes), signoff/mxu_eco.toml (24 minutes) and
signoff/mxu_1200.toml (27 minutes). SRAM timing, power and IR drop rest on the
kit's typical-only SRAM views and are estimates.

All three configurations passed::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The DEFs of the base and the ECO are byte for byte those of release run 009
(runs 006 and 008), and the 1.2 GHz revision's DEF is byte for byte that of
run 011. The run added the 15 rows of ``mxu_1200`` to runs/signoff.csv and
left the rows of the other two unchanged. The ``record`` check writes
figures with ``--record`` and compares none, so it is not applicable in this
run. The locked files compared equal in all three (``lock`` passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.937 ns
     - ECO, 0.909 ns
     - 1.2 GHz, 0.833 ns
   * - Setup slack, SS, ``func`` / ``shift``
     - +27.5 / +297.8 ps
     - +12.8 / +297.8 ps
     - +13.0 / +220.3 ps
   * - Hold slack, FF / SS
     - +9.4 / +31.5 ps
     - +9.4 / +31.5 ps
     - +9.3 / +26.3 ps
   * - Goals
     - 3 of 3
     - 4 of 4, period 0.909 ns
     - 4 of 4, period 0.833 ns
   * - Frozen against the routed base
     - 
     - 6 of 6, 0 changes
     - 4 of 4 (ports, pins, pin order, outline), 0 changes
   * - IR drop VDD / VSS
     - 2.46% / 2.00%
     - 2.48% / 2.02%
     - 2.56% / 2.04%
   * - Power on the workload
     - 30.41 mW
     - 30.89 mW
     - 32.42 mW
   * - RTL check, registers' next states proved
     - 5,944 of 7,325
     - 5,944 of 7,325
     - 5,960 of 7,325
   * - DRC, LVS, routing
     - clean (13 stock-block rules not judged)
     - clean (13 stock-block rules not judged)
     - clean (14 stock-block rules not judged)

Lines from the 1.2 GHz configuration's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 278 s
    PASS  slack        39 of 39 items passed, 375 s
    PASS  rtl          7 of 7 items passed, 813 s
    PASS  power        4 of 4 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  clocks       16 of 16 items passed, 1357 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=45373 die_area_um2=24693 power_mw=32.416 period_ns=0.833
             setup_slack_ns=0.012967 hold_slack_ns=0.009346

The project's own scripts in the same run::

    CELLS PASSED: SLVT 3.8% of cells, within 32%                          (base)
    CELLS PASSED: SLVT 7.8% of cells, within 32%                          (1.2 GHz)
    ECO changed standard cells: 422 of 51631, 0.82% (limit 3.0%)
    CLOCK PASSED: insertion at registers and macros at most 350 ps        (each corner of each revision)
    CLOCK PASSED: the ECO revision's insertion is no longer than the base's
    EQUIVALENCE PASS                                                      (ECO round 1, ECO final, 1.2 GHz routed)
    SCAN PASS                                                             (base, ECO and 1.2 GHz netlists)
    XCHECK PASS                                                           (RTL, base, ECO and 1.2 GHz netlists)
    FLOORPLAN CHECK PASSED: 11 checks                                     (each revision)
    BUMPS PASS: the sources follow the bump map on this outline           (each revision)
    SLOT PASS: outline, core, macros and signal pins as in the base       (1.2 GHz)
    VIEWS CHECK PASSED: 14 checks                                         (each revision)

Each failing case failed as it must: ECO round 1 with a 20 ps hold margin,
the ECO count on 4.63% of the cells swapped, the ECO clock comparison at
999 ps, a moved bump point, the SLVT limit at 1%, a register file moved in
the slot check, and the view check on the base and 1.2 GHz abstracts with a
pin and a supply removed.

CI's ``.ci/run`` passed on a clean checkout of 48099e3, which differs from
the release commit in documents only, with an empty HOME, in 12 minutes
while another build shared the machine.
