The grid's metal-only change on the four slot layouts
=====================================================

Run: in the project's working tree on a replaced machine (15 cores), the six
layouts of release 1.4 were first rebuilt by ``make signoff
SIGNOFF_RECORD=`` in a clean checkout of 0e8b671 (stopped once the hand-off
views were written, before its sign-off runs); their DEFs equal run 020's,
by md5 (base 61143b96..., ECO 381b7a3a..., 1.2 GHz cd86a966..., stepping B
a820bc8d..., compact 11633211..., low-power a3f538fd...). On copies of those
start layouts, in the working tree at commits 258c957 to 6a45ee0:

* ``make grid`` ran the stage ``eco/grid_straps.tcl`` on the four start
  databases and the flow's final report and GDS on each changed one;
* ``make grid_checks_base grid_checks_eco grid_checks_1200
  grid_checks_1200b grid_pattern grid_pattern_fails grid_clock_base
  grid_clock_fails grid_views grid_views_fails handoff_base
  handoff_check_fails_straps``;
* ``signoff run`` in full on signoff/mxu.toml, mxu_eco.toml, mxu_1200.toml
  and mxu_1200b.toml (-j 4 to 6, runs side by side), and on
  mxu_eco_metal.toml, mxu_1200_metal.toml and mxu_1200b_metal.toml with
  ``--only frozen``;
* for the figures of release 1.4, ``signoff run`` on each of the four
  configurations with ``-D results=`` the start layout's folder and
  ``--only parasitics,slack,clocks,power,ir`` (the ``ir`` check of these
  runs fails, as it should, since the new supply points lie on straps that
  the start layouts lack; release 1.4's IR figures are those of runs 009,
  013 and 014);
* ``signoff run signoff/mxu.toml --only drc --seed N`` for N = 1 to 4, for
  more DRC windows over the new straps;
* ``scripts/compare_spef.py``, ``scripts/compare_signoff.py`` and the clock
  report with sign-off's parasitics (``SPEF_FILE``) by hand, as make
  ``grid_parasitics`` and ``sram_clock_slew`` run them.

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views and
are estimates. Release run 022 repeats all of this from a clean checkout.

The stage
---------

On each of the four start databases the stage printed the same::

    GRID VSS: strap at 122.40 um, x 121.600 to 123.200 um, y 0.000 to 157.140 um, 3 pin shapes, 7 V8 vias (via8_9_1600_1600_14_14_114_114)
    GRID VDD: strap at 125.00 um, x 124.200 to 125.800 um, y 0.000 to 157.140 um, 3 pin shapes, 7 V8 vias (via8_9_1600_1600_14_14_114_114)
    GRID VSS: strap at 150.00 um, x 149.200 to 150.800 um, y 0.000 to 157.140 um, 3 pin shapes, 7 V8 vias (via8_9_1600_1600_14_14_114_114)
    GRID VDD: strap at 152.60 um, x 151.800 to 153.400 um, y 0.000 to 157.140 um, 3 pin shapes, 7 V8 vias (via8_9_1600_1600_14_14_114_114)
    GRID VDD: 9 M9 straps, 27 M9 pin shapes
    GRID VSS: 9 M9 straps, 27 M9 pin shapes
    GRID added 4 straps, 12 pin shapes and 28 V8 vias

The stage and the final report and GDS took under a minute for all four.

The project's checks
--------------------

For each of the four revisions, ``make grid_checks_NAME`` passed:

* the strap check with supply pins on the changed DEF (``STRAPS PASSED``, 9
  straps and 9 pins per rail, every bump column over a strap of its rail),
  failing on the start DEF (``the VSS bumps at x = 150 um have no VSS strap
  under their pad (nearest 135.76 um)``, and the VDD bumps at 125 um, nearest
  116.76 um) and on the changed DEF with the new VSS strap's pin removed
  (``the VSS strap at 150.00 um has no VSS pin on M9``);
* the bump check passing on the start DEF with signoff/mxu_slot_bumps.toml
  and on the changed DEF with signoff/mxu_slot_straps.toml, and failing with
  ``BUMPS FAIL: 36 points differ`` on each with the other's points;
* the DEF comparison of start and changed layout::

      GRID COMPONENTS: the same, 123099 entries
      GRID NETS: the same, 52922 entries
      GRID NONDEFAULTRULES: the same, 1 entries
      GRID VIAS: the same
      GRID PINS: 444 of 444 signal pins the same
      GRID PINS: VDD pin M9 0 shapes removed, 6 added
      GRID PINS: VSS pin M9 0 shapes removed, 6 added
      GRID SPECIALNETS: VDD M9 0 removed, 2 added
      GRID SPECIALNETS: VDD V8 0 removed, 14 added
      GRID SPECIALNETS: VDD 31226 shapes the same
      GRID SPECIALNETS: VSS M9 0 removed, 2 added
      GRID SPECIALNETS: VSS V8 0 removed, 14 added
      GRID SPECIALNETS: VSS 31336 shapes the same
      GRID V8: VDD 14 vias added, each landing within an M8 and an M9 strap of VDD, so the M8 mask is as it was
      GRID V8: VSS 14 vias added, each landing within an M8 and an M9 strap of VSS, so the M8 mask is as it was
      GRID PASS: only M9 and V8 shapes and the supply pins' M9 shapes differ

  (the base's; the counts of components, nets and shapes differ by revision),
  failing with ``GRID FAIL: VDD M8 1 removed, 0 added`` on a changed DEF with
  one M8 strap of VDD removed and with ``its M8 landing lies outside the M8
  straps`` on one with a new V8 via moved by 1 um.

``make grid_pattern`` found the five slot layouts' M9 and V8 supply shapes
and M9 supply pins identical::

    GRID pattern base: VDD pin M9 27, VDD wire M9 9, VDD wire V8 63, VSS pin M9 27, VSS wire M9 9, VSS wire V8 63
    GRID pattern eco: 198 shapes, 0 differ from base
    GRID pattern 1200: 198 shapes, 0 differ from base
    GRID pattern 1200b: 198 shapes, 0 differ from base
    GRID pattern lowpower: 198 shapes, 0 differ from base
    GRID PASS: the 5 layouts have one M9 and V8 supply pattern, pins included

and failed on a copy of the low-power DEF with the VDD strap at 125 um
removed (``GRID FAIL: 1 M9 and V8 supply shapes differ``).

Sign-off
--------

::

    SIGNOFF OPEN mxu (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_1200b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PARTIAL mxu_eco_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200b_metal (not signed off): 0 passed; open: frozen; ...

The metal-only frozen check passes 21 of its 22 items on each of the four
(netlist, base_layers, clock_tree, ports, pins, pin_order, outline, and
layers M1 to M7 and V1 to V7, each with 0 changes) and fails one::

    fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 125 8.76), VSS (via8_9_1600_1600_14_14_114_114 new at 122.4 6.16)

The check lists a via on the layer of its lower landing, so each new V8 via
counts as an M8 change, though its M8 landing (14 cuts of 40 nm at 114 nm
pitch, 1.522 by 1.6 um with the 39 nm end enclosure) lies within the 1.6 um
M8 strap that it joins, and the M8 mask is therefore unchanged. This cannot
be expressed in the [frozen] table without dropping M8 from it, so the item
stays open in signoff/pending as a 'tool:' row for each of the four
configurations, and the project's DEF comparison (every M8 wire and via as
the start's, every new via's landings inside M8 and M9 straps of its net)
stands in. The base's full sign-off is therefore SIGNOFF OPEN on that item
alone; the ECO, 1.2 GHz and stepping B configurations keep their own
[frozen] tables (against the base, the base and the 1.2 GHz revision), which
pass.

Figures against release 1.4
---------------------------

Slack and clocks come from sign-off on the start layout (release 1.4) and on
the changed one, in ps. IR drop with the supply points at the pads comes from
this run; release 1.4's IR was fed as if a wire above M9 reached the straps
(runs 009, 013, 014).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 1.2 GHz
     - Stepping B
   * - Setup, func SS
     - +27.461 / +27.461
     - +12.790 / +12.791
     - +12.967 / +13.006
     - +12.967 / +13.006
   * - Setup, func TT / FF
     - +199.0 / +251.2, unchanged
     - +185.0 / +237.2, unchanged
     - +144.6 / +196.0 to +143.5 / +197.0
     - +143.5 unchanged / +195.7 to +196.0
   * - Setup, shift SS
     - +297.8, unchanged
     - +297.8, unchanged
     - +220.3, unchanged
     - +216.3, unchanged
   * - Hold, func and shift, SS / TT / FF
     - +31.5 / +19.1 / +9.4, unchanged
     - +31.5 / +19.1 / +9.4, unchanged
     - +26.3 / +16.3 / +9.3, unchanged
     - +26.3 / +16.3 / +9.3, unchanged
   * - Port registers from their mean at SS (sign-off)
     - 9.87 to 9.82
     - 9.87 to 9.82
     - 11.66 to 11.65
     - 11.66 to 11.65
   * - Clock slew at TT, registers (sign-off)
     - 30.2, unchanged
     - 30.2, unchanged
     - 31.1, unchanged
     - 31.1, unchanged
   * - Insertion and skew at SS, TT, FF (project script)
     - each within 0.1 ps of the start's (SS 259.6 registers, 308.3 SRAMs, skew 24.0)
     - as the base
     - each within 0.1 ps
     - each within 0.1 ps
   * - Power on the workload (sign-off)
     - 30.41 mW, unchanged
     - 30.89 mW, unchanged
     - 32.42 mW, unchanged
     - 32.42 mW, unchanged
   * - IR drop VDD / VSS at the pads (release 1.4, fed as if)
     - 2.47% / 2.02% (2.46% / 2.00%)
     - 2.49% / 2.05% (2.48% / 2.02%)
     - 2.57% / 2.05% (2.56% / 2.04%)
     - 2.57% / 2.05% (2.56% / 2.04%)
   * - Left to the top of 3%, VDD / VSS
     - 0.53 / 0.98 points
     - 0.51 / 0.95 points
     - 0.43 / 0.95 points
     - 0.43 / 0.95 points
   * - DRC
     - clean, 25,302 stock-block markers in 13 rules not judged
     - clean, as the base
     - clean, 26,456 in 14 rules
     - clean, 26,456 in 14 rules

The plan expected the 1.2 GHz revision near 2.66% on VDD and 2.24% on VSS,
scaled by power from the low-power revision's figures. It reads 2.57% and
2.05%, only 0.01 points above release 1.4's figures fed as if: the worst
points of both rails lie in the west band's channels (an SRAM clock buffer at
13.1, 33.8 um for VDD, a hold buffer or logic cell near 30, 35 to 55 um for
VSS), far from the east columns that the change moves, so moving those
supply points from the nearest strap to the pad's own strap changes little at
the worst point. The scaling in the plan assumed the drop follows the points'
distance everywhere.

Worst paths did not change, but for the 1.2 GHz revision's setup at TT and FF,
which moved by about 1 ps (TT from +144.6 to +143.5 ps, FF from +196.0 to
+197.0 ps), and stepping B's at FF (+195.7 to +196.0 ps), since the wires
under the new straps gained a little capacitance. Setup at SS rose by
0.04 ps in both.

Parasitics
----------

Nets whose total capacitance changed by more than 0.001 fF
(``scripts/compare_spef.py``, start against changed; no resistance changed):

.. list-table::
   :header-rows: 1

   * - Revision
     - Flow's extraction (views)
     - Sign-off's extraction
   * - Base, ECO
     - 831 of 52,911 nets, at most +0.29 fF (``scan_in[1]``), at most +5.9%
       (``_039308_``, 0.25 fF)
     - 305 of 52,879 nets, at most +0.18 fF and +3.7% (``_032135_``,
       4.79 fF)
   * - 1.2 GHz, stepping B
     - 804 of about 53,380 nets, at most +0.23 fF, at most +7.3%
       (``_003953_``, 0.17 fF)
     - 235 of about 53,345 nets, at most +0.16 fF, at most +2.0%
       (``clknet_leaf_32_clk``, 5.00 fF)

These are the wires beneath the new straps: M7 runs vertically under them in
the drain columns, and M8 covers them over only 3.2 um of every 21.6 um.

Timing models against release 1.4's
-----------------------------------

``make grid_views`` (``scripts/compare_views.py``, each new table taken at
the old table's breakpoints; limit 2 ps and 0.5 fF) passed on all four:

.. list-table::
   :header-rows: 1

   * - Revision
     - Largest change in a table
     - Largest change in a pin's capacitance
   * - Base, ECO
     - 1.72 ps (``scan_in[1]`` setup constraint, shift SS); 0.56 ps in
       ``func`` SS (``drain_data[84]``)
     - 0.29 fF (``scan_in[1]``)
   * - 1.2 GHz, stepping B
     - 1.20 ps (``scan_out[5]`` clock to output, SS)
     - 0.13 fF

The base and ECO SDCs' ``clk`` reference pin moved from ``product[12]`` to
``product[0]`` of the same PE (both at 229.4 ps at SS), since arrivals moved
by up to 0.1 ps; every budget is unchanged. The failing case (the fast
functional model under the slow one's name) failed with ``VIEWS FAIL: 1 of
6 models move by more than 2.0 ps``.

DRC windows over the new straps
-------------------------------

``scripts/report_drc_windows.py`` on the base's sign-off (default draw) and
four extra draws:

* default: windows 18, 23, 26, 30, 32 and 37, all at x 117.3 to 128.3 um
  over the pair at 122.4 / 125.0 um, with V8 cuts in 23, 26, 30, 32 and 37;
  none over the pair at 150.0 / 152.6 um;
* ``--seed 1``: 6 windows, five over the first pair (V8 cuts in 30, 35 and
  36) and window 42 (x 146.7 to 157.1, y 78.0 to 89.2 um) over the second
  pair, without a V8 via;
* ``--seed 2``: 5 windows, four over the first pair (V8 cuts in 29 and 31)
  and window 41 over the second pair, without a V8 via.

* ``--seed 3``: 3 windows, all over the first pair;
* ``--seed 4``: 5 windows, among them windows 39 (x 146.7 to 157.1, y 68.1
  to 79.2 um) and 40 (y 87.8 to 98.8 um) over the second pair, each with 196
  V8 cuts under both of its straps, and window 38 without.

Every draw passed, so each new strap pair has been judged with its V8 vias
in at least one drawn window. The ECO, 1.2 GHz and stepping B sign-offs draw
their own windows (6, 7 and 7 over the new straps in this run, listed by
``make grid_drc_windows``; the 1.2 GHz layouts' window 40 covers the second
pair without a via).

SRAM clock slew on sign-off's parasitics
----------------------------------------

The clock report with ``SPEF_FILE`` set to sign-off's extraction of each
changed layout:

.. list-table::
   :header-rows: 1

   * - Revision
     - TT, SRAM clock pins (read and write)
     - TT, registers
     - SS, SRAM clock pins
   * - Base, ECO
     - 57.0 ps (``groups[0].opbuf.value_banks[3].sram.macro/rclk``)
     - 30.2 ps
     - 84.4 ps
   * - 1.2 GHz, stepping B
     - 56.9 ps (``groups[1].opbuf.value_banks[1].sram.macro/rclk``)
     - 31.1 ps
     - 84.3 ps

No SRAM clock pin is over 60 ps at TT. The worst write clock pin of the base
reads 56.3 ps. The compact and low-power revisions are read in run 022.

CI time
-------

``.ci/run`` with an empty HOME on a clean checkout of 6a45ee0, the machine
otherwise idle: passed in 693 s (11.6 minutes). The steps of ``make check``
timed one by one in make's order on a clean checkout of 71ea319, with one
small sign-off run beside them:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - function
     - 134
   * - stepping_b_function
     - 154
   * - check_floorplan (synthesis, floorplan, placement)
     - 69
   * - check_floorplan_fails
     - 31
   * - check_constraints, check_constraints_fails
     - 5
   * - equivalence
     - 18
   * - xcheck, scan
     - 5
   * - early
     - 84
   * - REVISION=compact compact_check
     - 173
   * - REVISION=lowpower lowpower_check
     - 38
   * - in all
     - 711

The two CI runs of release 1.4 on the replaced machine took 22 and 19
minutes. Neither figure was repeated here, and no step above accounts for
the difference; the step that release 1.4 added to ``make check`` (the
low-power floorplan and strap check) takes 38 s.
