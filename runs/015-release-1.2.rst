Release 1.2: sign-off of all four revisions
===========================================

Run: ``make signoff`` in a clean checkout of 7866141, eight threads, 61
minutes in all. It rebuilt the base from synthesis to GDS and ran the
project's own scripts on it, took sign-off's extraction of the base, ran ECO
round 1 with its routing and final stages and the ECO's own scripts, built
the 1.2 GHz revision from its own synthesis in the base's slot and ran its
own scripts, applied stepping B's RTL patch to a copy and synthesized it,
rebuilt the released 1.2 GHz database, made stepping B's netlist change and
layout stage on it and ran stepping B's own checks, wrote the hand-off views
of all four revisions with their failing cases, and then ran ``signoff run``
with ``--record`` on signoff/mxu.toml (11 minutes), signoff/mxu_eco.toml
(12 minutes), signoff/mxu_1200.toml (11 minutes) and signoff/mxu_1200b.toml
(13 minutes), followed by the slack into stepping B's changed compare points
and its failing case. The make exited with status 0. SRAM timing, power and
IR drop rest on the kit's typical-only SRAM views and are estimates.

All four configurations passed::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The DEFs, by md5::

    61143b96cd9ae93974d8893d80074683  columns4/6_final.def         (base)
    381b7a3a1b81dbe609a5bcfa4fb13ae9  columns4_eco/6_final.def     (ECO)
    cd86a966b226dadcbed60518ab23b963  columns4_1200/6_final.def    (1.2 GHz)
    a820bc8d64de81b2404378c75fe7b53d  columns4_1200b/6_final.def   (stepping B)

The base's, the ECO's and the 1.2 GHz revision's are byte for byte those of
release run 013, and stepping B's is byte for byte that of run 014. Stepping
B's start check found the rebuilt 1.2 GHz DEF equal to the sha256 that
eco/stepping_b/start.sha256 holds. The run wrote the 60 figures of the four
configurations to runs/signoff.csv; each equals the committed one, so the
file did not change. The ``record`` check writes figures with ``--record``
and compares none, so it is not applicable in this run. The locked files
compared equal in all four (``lock`` passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 0.937 ns
     - ECO, 0.909 ns
     - 1.2 GHz, 0.833 ns
     - Stepping B, 0.833 ns
   * - Setup slack, SS, ``func`` / ``shift``
     - +27.5 / +297.8 ps
     - +12.8 / +297.8 ps
     - +13.0 / +220.3 ps
     - +13.0 / +216.3 ps
   * - Hold slack, FF / SS
     - +9.4 / +31.5 ps
     - +9.4 / +31.5 ps
     - +9.3 / +26.3 ps
     - +9.3 / +26.3 ps
   * - Goals
     - 3 of 3
     - 4 of 4, period 0.909 ns
     - 4 of 4, period 0.833 ns
     - 4 of 4, period 0.833 ns
   * - Frozen against its start
     - 
     - 6 of 6, 0 changes
     - 4 of 4 (ports, pins, pin order, outline), 0 changes
     - 7 of 7 (ports, pins, pin order, outline, placement, clock tree), 0
       changes outside the listed tie cell
   * - ECO changes, as sign-off counts them
     - 
     - 422 resized, 0 added, removed or moved, 0 nets rerouted
     - 
     - 9 added, 1 removed, 0 resized, 0 moved, 28 nets rerouted
   * - IR drop VDD / VSS
     - 2.46% / 2.00%
     - 2.48% / 2.02%
     - 2.56% / 2.04%
     - 2.56% / 2.04%
   * - Power on the workload
     - 30.41 mW
     - 30.89 mW
     - 32.42 mW
     - 32.42 mW
   * - RTL check, compare points left to 20,000 random cycles
     - 1,381 of 24,181
     - 1,381 of 24,181
     - 1,365 of 24,181
     - 1,356 of 24,181
   * - Coverage, lines / branches; mutants
     - 100% / 100%; 30 of 30, 19 of 20
     - 100% / 100%; 30 of 30, 19 of 20
     - 100% / 100%; 30 of 30, 19 of 20
     - 99.7% / 99.5%; 30 of 30, 19 of 20
   * - DRC, LVS, routing
     - clean (13 stock-block rules not judged)
     - clean (13 stock-block rules not judged)
     - clean (14 stock-block rules not judged)
     - clean (14 stock-block rules not judged)

Stepping B's shift slack is report.json's 0.216348 ns, +216.3 ps. The
README gave it as +216.4 ps from run 014 on the same layout, a rounding slip
that this record corrects.

Lines from stepping B's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  power        4 of 4 items passed, 506 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_sparse_cycles=134 bench_dense_cycles=256 synth_cells=45158 die_area_um2=24693
             core_area_um2=23354 cell_area_um2=7510.7 wire_length_um=3.5351e+05 power_mw=32.416
             period_ns=0.833 setup_slack_ns=0.012967 hold_slack_ns=0.009322 timed_endpoints=32433
             exceptions=19 excepted_endpoints=954 max_delays_ns=1.77

The project's own scripts in the same run::

    CELLS PASSED: SLVT 3.8% of cells, within 32%                          (base)
    CELLS PASSED: SLVT 7.8% of cells, within 32%                          (1.2 GHz, stepping B)
    ECO changed standard cells: 422 of 51631, 0.82% (limit 3.0%)
    CLOCK PASSED: insertion at registers and macros at most 350 ps        (each corner of each revision)
    CLOCK PASSED: the ECO revision's insertion is no longer than the base's
    CLOCK PASSED: the ECO revision's insertion and skew equal the start's (stepping B, SS, TT and FF)
    ECO cones: 9 cells added, 1 removed, 10 start pins reconnected
    ECO standard cells: 9 added, 1 removed, 0 resized, 0 moved             (stepping B)
    ECO fill and decap cells: 21 added, 13 removed, 0 resized, 0 moved
    ECO nets rerouted: 28, 28 of the 28 touched and 0 untouched, of 53392; 0 nets deleted
    ECO PASS: no start cell moved, every change listed
    COMPARE: 9708 compare points in both, 0 in one only, 0 differ on 4096 random patterns
    COMPARE: 9719 compare points in both, 0 in one only, 217 differ on 4096 random patterns
    changed points: 32013 compare points, 217 differ
    CHANGED POINTS PASS
    EQUIVALENCE PASS                                                      (ECO round 1, ECO final, 1.2 GHz and stepping B routed)
    SCAN PASS                                                             (base, ECO, 1.2 GHz and stepping B netlists)
    XCHECK PASS                                                           (RTL and the four routed netlists)
    FLOORPLAN CHECK PASSED: 11 checks                                     (each revision)
    BUMPS PASS: the sources follow the bump map on this outline           (each revision)
    SLOT PASS: outline, core, macros and signal pins as in the base       (1.2 GHz, stepping B)
    VIEWS CHECK PASSED: 14 checks                                         (each revision)

Stepping B's utilization is 52.6% of the core and its cells are LVT 20.9%,
RVT 71.3% and SLVT 7.8%. Its insertion and skew equal the released 1.2 GHz
revision's at every corner within the comparison's 0.15 ps (SS 278.5 and
322.8 ps, TT 204.1 and 239.4 ps, FF 165.8 and 192.2 ps at registers and SRAM
clock pins; the one difference is SS at registers, 278.4 ps released). The slack into
stepping B's changed compare points (build/flow/reports/asap7/mxu/
columns4_1200b/stepping_b/endpoints.txt) equals the table of run 014 at
every endpoint, with the least at SS 34.3 ps (``cmd.waiting``, setup, as
released) and at FF 21.0 ps (``cmd.entries``, hold, as released).

Each failing case failed as it must: ECO round 1 with a 20 ps hold margin,
the ECO count on 4.63% of the cells swapped, the ECO clock comparison at
999 ps, a moved bump point in three revisions, the SLVT limit at 1%, a
register file moved in the slot check of the 1.2 GHz revision and of
stepping B, the view check on the base, 1.2 GHz and stepping B abstracts
with a pin and a supply removed, and stepping B's five own cases: a start
cell moved in the layout count (``cmd.credit``), a cone list without
``eco_bad_command`` (``regs.flags[2]/D`` differs), a changed-points list
without ``apb_prdata[24]``, the clock comparison against a changed figure,
and the endpoint report on the released 1.2 GHz netlist, which has no timed
path to ``apb_prdata[24]``.

CI's ``.ci/run`` passed on a clean checkout of the release commit 7866141,
with an empty HOME, in 7 minutes 32 seconds while this run shared the
machine.
