Release 1.5: the grid's metal-only change, sign-off of all six revisions
========================================================================

Run: ``make signoff`` in a clean checkout of 4e628f1, eight threads, with an
empty build folder, 119 minutes in all (a CI run of .ci/run shared the
machine for its first 11 minutes). It rebuilt the base from synthesis to GDS
and ran the project's own scripts on it, took sign-off's extraction of the
start base, ran ECO round 1 and the ECO's scripts, built the 1.2 GHz
revision and stepping B and ran their checks, built the compact and
low-power revisions and ran their scripts, made the grid's metal-only change
on the base, ECO, 1.2 GHz and stepping B layouts with its checks and their
failing cases, wrote the hand-off views of all six revisions (the four slot
layouts changed) and of the four start layouts with their failing cases, and
then ran ``signoff run`` with ``--record`` on the six configurations,
followed by the three metal-only frozen checks, the parasitics comparison,
the SRAM clock slew, the DRC windows, the power breakdown of the base and
the low-power revision and the slack into stepping B's changed compare
points. Every sign-off run and every check of the project passed, but the
make exited with status 2 at its last step, the slack into stepping B's
changed compare points: its rule named the changed layouts' folder as
``columns4_$revision_grid``, which the shell reads as an empty variable
``revision_grid``, so the report found no database. Commit 83a42bd corrects
the rule; ``make REVISION=1200b stepping_b_endpoints
stepping_b_endpoints_fails`` at 83a42bd on the same build folder then passed
(8 s), with the same slacks into the changed compare points as release 1.4's
run (``cmd.waiting*/D`` +34.3 ps at SS on the 1.2 GHz layout, and so on).
A second ``make signoff`` from a clean checkout of 83a42bd was started after
this run; its outcome is not part of this record. SRAM timing, power and IR
drop rest on the kit's typical-only SRAM views and are estimates.

Verdicts::

    SIGNOFF OPEN mxu (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's configuration is SIGNOFF OPEN on its frozen check's ``layer/M8``
item alone, which signoff/pending holds as a 'tool:' row: the check lists
each new V8 via as a change of M8, the layer of its lower landing, though the
landing lies inside the M8 strap that it joins (run 021). The three
metal-only configurations end SIGNOFF PARTIAL (``--only frozen``) with the
same item open and the other 21 passed::

    OPEN  frozen       21 of 22 items passed
            fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 125 8.76), VSS (via8_9_1600_1600_14_14_114_114 new at 122.4 6.16) [open: tool: ...]
    SIGNOFF PARTIAL mxu_eco_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200b_metal (not signed off): 0 passed; open: frozen; ...

Start layouts
-------------

The start layouts are byte for byte those of release 1.4 (run 020), as are
the compact and low-power layouts; the changed layouts are byte for byte
those of run 021::

    61143b96cd9ae93974d8893d80074683  columns4/6_final.def            (base, start)
    381b7a3a1b81dbe609a5bcfa4fb13ae9  columns4_eco/6_final.def        (ECO, start)
    cd86a966b226dadcbed60518ab23b963  columns4_1200/6_final.def       (1.2 GHz, start)
    a820bc8d64de81b2404378c75fe7b53d  columns4_1200b/6_final.def      (stepping B, start)
    11633211ec8075418fb269b4b9fb482d  columns4_compact/6_final.def    (compact)
    a3f538fdaa12411f56b884b2fd5f19c4  columns4_lowpower/6_final.def   (low-power)
    5f861b1d4fd29b3aaab4a62d6ede6889  columns4_grid/6_final.def       (base, changed)
    b223a590171f77ff41f23ded1e2ba5b9  columns4_eco_grid/6_final.def   (ECO, changed)
    65d05cc56c2d55e43efc5f05975a497a  columns4_1200_grid/6_final.def  (1.2 GHz, changed)
    6440066e472ff75463ed4413aef49403  columns4_1200b_grid/6_final.def (stepping B, changed)

The base's extraction that times ECO round 1 read the start layout (its log:
``Reading DEF file: .../build/flow/results/asap7/mxu/columns4/6_final.def``),
and round 1 swapped the same 422 cells (``ECO round1: 422 cells swapped to
SLVT``, setup at SS from -4.9 to +12.2 ps in its own timing, hold at FF
9.4 ps).

Figures
-------

Every sign-off figure of the four changed layouts equals run 021's (setup
and hold per mode and corner, port skew, clock slew, power and IR), and
those of the compact and low-power revisions equal run 020's. The run
rewrote four rows of runs/signoff.csv, committed with this record: setup at
SS of the ECO (+12.790 to +12.791 ps), the 1.2 GHz revision and stepping B
(+12.967 to +13.006 ps each), and the base's power in the fourth digit
(30.4139 to 30.4138 mW).

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS / hold, worst (ps)
     - IR drop VDD / VSS, at the pads
     - Left to the top, VDD / VSS (points)
   * - Base
     - +27.46 / +9.44
     - 2.47% / 2.02%
     - 0.53 / 0.98
   * - ECO
     - +12.79 / +9.44
     - 2.49% / 2.05%
     - 0.51 / 0.95
   * - 1.2 GHz
     - +13.01 / +9.35
     - 2.57% / 2.05%
     - 0.43 / 0.95
   * - Stepping B
     - +13.01 / +9.32
     - 2.57% / 2.05%
     - 0.43 / 0.95
   * - Compact
     - +21.21 / +10.09
     - 2.69% / 2.38%
     - 0.31 / 0.62
   * - Low-power
     - +19.96 / +8.78
     - 2.41% / 2.07%
     - 0.59 / 0.93

The project's checks of the change passed on all four revisions, each failing
case failing as it should (``make grid_checks``): 9 straps and 9 supply pins
per rail, the supply points old and new, the DEF comparisons (only M9 and V8
shapes and the supply pins' M9 shapes differ; each new via within M8 and M9
straps of its net), the five slot layouts' one M9 and V8 pattern, insertion
and skew within 0.1 ps of the start's at SS, TT and FF, and the timing models
within 1.72 ps and 0.29 fF of the start layouts' views. The view check
passed on all six sets of views, with 9 of 9 straps per rail under a pin in
the five slot revisions, and failed on each broken abstract and on the
changed layout whose new strap lost its pin.

Nets whose parasitics changed (``make grid_parasitics``), as in run 021: in
the flow's extraction 831 nets of the base and ECO layouts (at most
+0.29 fF, +5.9%) and 804 of the 1.2 GHz layouts (+0.23 fF, +7.3%); in
sign-off's extraction 305 (+0.18 fF, +3.7%) and 235 (+0.16 fF, +2.0%,
``clknet_leaf_32_clk``). The failing case (a changed extraction without its
first net) failed. No resistance changed.

DRC windows over the new straps (``make grid_drc_windows``): 6 of 52 in the
base's and the ECO's runs, all over the pair at 122.4 / 125.0 um; 7 of 52 in
the 1.2 GHz revision's and stepping B's, among them window 40 over the pair
at 150.0 / 152.6 um without a V8 via. The base's further draws of run 021
covered the second pair's V8 vias. All passed.

SRAM clock slew
---------------

``make sram_clock_slew``, the clock report on sign-off's extraction of each
of the six signed-off layouts, every SRAM clock input (read and write):

.. list-table::
   :header-rows: 1

   * - Revision
     - TT, SRAM clock pins
     - TT, registers
     - SS, SRAM clock pins
     - SS, registers
   * - Base, ECO
     - 57.0 ps (``groups[0].opbuf.value_banks[3].sram.macro/rclk``)
     - 30.2 ps
     - 84.4 ps
     - 43.8 ps
   * - 1.2 GHz, stepping B
     - 56.9 ps (``groups[1].opbuf.value_banks[1].sram.macro/rclk``)
     - 31.1 ps
     - 84.3 ps
     - 44.2 ps
   * - Compact
     - 56.5 ps (``groups[1].opbuf.value_banks[2].sram.macro/wclk``)
     - 32.0 ps
     - 83.9 ps
     - 46.8 ps
   * - Low-power
     - 57.7 ps (``groups[1].opbuf.value_banks[3].sram.macro/rclk``)
     - 47.0 ps
     - 85.2 ps
     - 72.3 ps

No SRAM clock pin is over 60 ps at TT; the worst, the low-power revision's,
is 2.3 ps under. The register figures at TT equal sign-off's own clock slew
figure. The failing case (a 10 ps limit on the base at TT) failed. The
compact revision's register figure here (32.0 ps) is the worst register or
gate clock pin on sign-off's extraction; sign-off's clock check gives
31.8 ps, over the registers that it judges.
