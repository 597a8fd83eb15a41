Release 1.0: sign-off of both revisions
=======================================

Run: ``make signoff`` in a clean checkout of 8be06a9, eight threads, 52
minutes in all. It rebuilt the base from synthesis to GDS, ran the project's
own scripts on it, took sign-off's extraction of the base, ran ECO round 1
with its routing and final stages, the ECO's own scripts, the hand-off views
of both revisions with their failing cases, and then ``signoff run`` with
``--record`` on signoff/mxu.toml (21 minutes) and signoff/mxu_eco.toml (20
minutes). SRAM timing, power and IR drop rest on the kit's typical-only SRAM
views and are estimates.

Both configurations passed::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's DEF and the ECO's DEF are byte for byte those of runs 006 and 008,
and runs/signoff.csv came out unchanged, so every figure of those runs stands
for this release. The ``record`` check writes figures with ``--record`` and
compares none, so it is not applicable in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.937 ns
     - ECO, 0.909 ns
   * - Setup slack, SS, ``func`` / ``shift``
     - +27.5 / +297.8 ps
     - +12.8 / +297.8 ps
   * - Hold slack, FF / SS
     - +9.4 / +31.5 ps
     - +9.4 / +31.5 ps
   * - Goals
     - 3 of 3: die area 24,693 um2 (at most 24,700), 256 and 134 cycles
     - 4 of 4: the same, and period 0.909 ns (at most 0.909)
   * - Frozen against the routed base
     - 
     - 0 changes in ports, logic, clock_tree, pins, pin_order, outline
   * - IR drop VDD / VSS
     - 2.46% / 2.00%
     - 2.48% / 2.02%
   * - Power on the workload
     - 30.41 mW
     - 30.89 mW
   * - DRC, LVS, routing
     - clean (13 stock-block rules not judged)
     - clean (13 stock-block rules not judged)

Lines from the ECO configuration's report::

    PASS  frozen       6 of 6 items passed, 276 s
    PASS  slack        39 of 39 items passed, 269 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1115 s
    PASS  ir           2 of 2 items passed, 1127 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_sparse_cycles=134 bench_dense_cycles=256 synth_cells=45619 die_area_um2=24693
             power_mw=30.892 period_ns=0.909 setup_slack_ns=0.01279 hold_slack_ns=0.009442

The project's own scripts in the same run::

    UTILIZATION 52.4% of a 23354.0 um2 core: cells 7464.8, taps 148.0, macros 4628.1 um2
    CELLS 51631 logic cells: LVT 15.6%, RVT 80.5%, SLVT 3.8%             (base)
    CELLS 51631 logic cells: LVT 15.0%, RVT 80.3%, SLVT 4.7%             (ECO)
    ECO changed standard cells: 422 of 51631, 0.82% (limit 3.0%)
    ECO FAIL: 4.63% of the base's standard cells changed, above 3.0%     (eco_count_fails, on purpose)
    CLOCK PASSED: the ECO revision's insertion is no longer than the base's
    EQUIVALENCE PASS                                                      (round 1 and the ECO's final netlist)
    FLOORPLAN CHECK PASSED: 11 checks                                     (base and ECO)
    BUMPS PASS: the sources follow the bump map on this outline
    SCAN PASS, XCHECK PASS                                                (base and ECO netlists)
    VIEWS CHECK PASSED: 14 checks                                         (base and ECO views)

Before this run, each configuration was also signed off in the working tree
with ``--record``: the base at 151cc30 with the locked outline goal (28
passed, die area 24,693 of 24,700 um2, the rows of runs/signoff.csv
unchanged) and the ECO in run 008.

Not run here: ``make check`` (CI's test command), which runs on every landing,
and the hand-off views in a top-level flow, which has no top in this
repository.
