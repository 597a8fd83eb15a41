ECO round 1: SLVT on the failing paths
======================================

Run: ``make eco eco_scripts`` with round 1 as committed in 32d3c47, on the
routed base rebuilt from the committed flow (the layout of release run 006),
then ``signoff run signoff/mxu_eco.toml --record`` on seven threads at
151cc30. Round 1 gained its hold check in 862303a, and ``make eco`` at that
commit wrote a byte-identical DEF (the GDS differs only in its header's date).
That rebuild happened while the sign-off run was reading the layout, which
wrote the same content over the files it read, so the release run is the
record that stands for this revision. The round
times with sign-off's extraction of the base (``make worst_paths``, run 007),
in the layout tool, at SS for setup and FF for hold, with the core clock at
0.909 ns. SRAM paths rest on typical-only views and are estimates.

Paths before
------------

From run 007, at 0.909 ns and SS in ``func``: WNS -4.9 ps, TNS -8.1 ps, 5
ends below 0, 28 below 10, 122 below 20 and 272 below 30 ps. The failing ends
are all accumulate ends (a product register into ``active[30:31]`` of the
accumulator below or beside it), at a logic depth of 21 to 26 cells, and the
92 cells on those five paths are 49 LVT, 21 RVT and 22 SLVT. The record's
reading of each class was the same for all four near-critical classes
(accumulate, multiply, stream unpack, scheduler): logic depth, not wire, so a
threshold swap on the path's LVT and RVT cells, no buffering and no clock.

What round 1 does
-----------------

``eco/round1.tcl`` asks the timer for every end below 12 ps of setup slack
(the margin above sign-off's zero, for the 4.4 ps by which this timing reads
pessimistic against sign-off's at 0.937 ns and for what remains between the
two), and swaps every LVT or RVT logic cell on those paths to its SLVT twin of
the same footprint and pins. It passes over registers, clock gates, macros,
tap and fill cells and every cell on a clock net, so the clock tree is not
touched. It repeats until no end lies below the margin, then checks hold at
FF and stops if the worst hold slack falls below 5 ps.

::

    ECO round1 before: setup WNS -4.9 ps TNS -8.1 ps (5 ends fail), hold WNS 9.4 ps TNS 0.0 ps (0 ends fail)
    ECO round1 pass 1: 41 ends below 12.0 ps, 414 cells swapped to SLVT
    ECO round1 pass 2: 1 ends below 12.0 ps, 8 cells swapped to SLVT
    ECO round1 pass 3: 0 ends below 12.0 ps, 0 cells swapped to SLVT
    ECO round1 after: setup WNS 12.2 ps TNS 0.0 ps (0 ends fail), hold WNS 9.4 ps TNS 0.0 ps (0 ends fail)
    ECO round1 hold: WNS 9.4 ps at FF after the swaps, at least the margin of 5.0 ps
    ECO route: 422 threshold swaps, 0 touched nets
    ECO route: no net was touched, so the base's wires and fill stand

Changes by kind: 422 threshold swaps (302 from LVT, 120 from RVT), no cell
added, removed, resized or moved, no net touched. By function: 96 MAJx2,
33 each of INVx1, OR2x2 and XOR2x2, 26 AND2x2, 23 AO32x1, 18 each of AO21x1
and XOR2x1, 16 OA211x2, 14 each of AO332x1 and NAND2x1, and 98 cells of 25
other kinds. The majority gates and XORs are the adders' carry and sum cells.
doc/images/eco_changes.png (``make eco_map``) shows where they lie: in the
PE array and in the stream and scheduler logic to the north, none in the SRAM
bands.

Since no wire changed, the ECO's GDS is the base's with 422 cells of other
masters, and ``eco/route.tcl`` took its branch for threshold swaps only. Its
branch that routes touched nets again has not run on this design.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 0.909 ns
     - After round 1
     - Measured by
   * - Setup WNS, SS, ``func`` (own timing on sign-off's extraction)
     - -4.9 ps
     - +12.2 ps
     - round 1, ``report_worst_paths.tcl``
   * - Setup TNS, SS, ``func``
     - -8.1 ps
     - 0
     - as above
   * - Ends below 0 / 10 / 20 / 30 ps
     - 5 / 28 / 122 / 272
     - 0 / 0 / 42 / 136
     - ``report_worst_paths.tcl``
   * - Hold WNS at FF, ``func`` and ``shift``
     - +9.4 ps, none within 5 ps
     - +9.4 ps, none within 5 ps
     - as above
   * - Setup slack, sign-off, worst mode and corner
     - 
     - +12.8 ps (func, SS)
     - sign-off, ``slack``
   * - Hold slack, sign-off, worst mode and corner
     - 
     - +9.4 ps (FF, both modes)
     - sign-off, ``slack``
   * - SLVT share of logic cells
     - 3.8%
     - 4.7% (limit 32%)
     - ``make utilization_route``, ``eco_utilization``
   * - Changed standard cells
     - 
     - 422 of 51,631, 0.82% (limit 3%); 71,452 fill and tap cells apart, none changed
     - ``make eco_count``
   * - Clock insertion, SS, registers / SRAM clock pins
     - 259.6 / 308.3 ps
     - 259.6 / 308.3 ps
     - ``make eco_clock_report``
   * - Clock insertion, FF, registers / SRAM clock pins
     - 158.0 / 184.4 ps
     - 158.0 / 184.4 ps
     - as above
   * - Skew, SS / FF, late to late
     - 24.0 / 21.5 ps
     - 24.0 / 21.5 ps
     - as above
   * - Equivalence with the RTL, round 1's netlist and the final netlist
     - 
     - both proved, 19 s each
     - ``make eco_equivalence``
   * - Scan shift, 11 chains, and the four-state check after reset
     - pass
     - pass, on the ECO's routed netlist
     - ``make eco_scan_xcheck``

The 20 worst ends after round 1 are multiply ends (steering into
``product[13:15]``) from +12.2 ps and stream-unpack ends (``bitmap_row`` into
``value_ahead`` and ``bank_end``) from +12.3 ps, with the first accumulate end
at +15.3 ps. Ends below 30 ps by class: multiply 37, stream unpack 49,
accumulate 39, scheduler 11.

Sign-off
--------

``signoff run signoff/mxu_eco.toml -j 7 --record`` took 19 minutes and
ended in ``SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. Lines from its report::

    PASS  frozen       6 of 6 items passed, 214 s
    PASS  slack        39 of 39 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  rtl          7 of 7 items passed, 738 s
            note: not a full proof: 1381 of 24181 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 870 s
    PASS  drc          3 of 3 items passed, 1088 s
            note: 25302 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_sparse_cycles=134 bench_dense_cycles=256 synth_cells=45619 die_area_um2=24693
             power_mw=30.892 period_ns=0.909 setup_slack_ns=0.01279 hold_slack_ns=0.009442

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen``: ports, logic, clock_tree, pins, pin_order, outline
     - 0 changes each, against the routed base
   * - ``slack`` setup/func/SS
     - +12.8 ps, ``wt_held[3]`` of lane 1, column 0 into ``product[15]`` (multiply)
   * - ``slack`` hold/func/FF and hold/shift/FF
     - +9.4 ps, a scan path into ``bank_end[21]`` (as in the base)
   * - ``goals`` period_ns
     - 0.909 (at most 0.909)
   * - ``goals`` die_area_um2
     - 24,693 (at most 24,700)
   * - ``ir`` drop/VDD, drop/VSS
     - 2.48% (15.6 mV), 2.02% (12.7 mV), at most 3%
   * - ``power`` total
     - 30.89 mW on the workload at 0.909 ns, SS (30.41 mW for the base at 0.937 ns)
   * - ``equiv``, ``rtl``
     - 7,325 registers and 166 outputs equal to the synthesized netlist; the
       RTL check as for the base, with 1,381 of 24,181 compare points on
       random cycles rather than a proof

Sign-off's setup slack, +12.8 ps, lies 0.6 ps above the round's own +12.2 ps,
and its worst end is the round's worst end. The changed-instance share is not
a figure that sign-off reports, so ``make eco_count`` stands for it (0.82%).
``runs/signoff.csv`` holds the configuration's figures from this run.

An earlier sign-off run of this same round, before the ``[power]`` workload
setting of signoff/mxu_eco.toml was given the ECO's period, passed 27 checks
and failed three: ``power`` and ``ir``, because the workload ran the core
clock at the base's 0.937 ns and so measured the base's power, and
``record``, which had no row for the configuration yet. Its report was lost
with the machine it ran on; the figures here are from the run above.
