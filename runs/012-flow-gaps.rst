Flow figures against sign-off
=============================

The flow's own timing and IR drop figures differ from sign-off's on the same
layouts. This record traces three of those gaps on the routed base at
0.937 ns and on the routed 1.2 GHz revision at 0.833 ns, and changes the
final report's hook (``flow/final_report.tcl``) so that its IR drop can be
used to plan the grid. No flow stage was rebuilt. Every figure comes from a
scratch session of the layout tool on the saved databases, with sign-off's
own extraction for timing (``build/signoff/base_extraction`` for the base,
``build/signoff/mxu_1200_timing/parasitics`` for the 1.2 GHz revision) and
the flow's ``6_final.spef`` for the IR drop, as the final report reads it.

Setup timing
------------

On the same path the two timers agree on the clock tree, the reconvergence
credit, the setup time, the derates and the libraries to 0.01 ps. They
differ on single arcs of gates whose inputs carry one signal: the layout
tool times such inputs as switching together by default, which widens the
early and late delay of the arc, and sign-off's timer times each input on
its own. On the base the tool's worst end (``g_lane[0].g_column[2]``
``active[31]``) reads 23.1 ps where sign-off reads 33.1 ps, and 8.7 ps of the
10 ps lie in one arc::

    _082508_ OAI22x1 B1 -> Y fall   sign-off 14.29 ps   layout tool 22.49 ps (late, underated)
    _082508_ OAI22x1 B1 -> Y fall   sign-off 12.79 ps   layout tool  4.93 ps (early)

With that setting off, the tool reads what sign-off reads. The libraries,
the order in which the extraction is read and the macros' views are not the
cause: sign-off's timer, run with the flow's libraries, the platform's macro
views and the flow's order of reading, gives 27.46 ps at the same worst end,
exactly sign-off's figure.

.. list-table:: Setup WNS at SS, functional mode, sign-off's extraction (ps)
   :header-rows: 1

   * - Layout
     - Sign-off
     - Layout tool as used
     - Layout tool, inputs timed one by one
   * - base, 0.937 ns
     - +27.5
     - +23.1
     - +27.4
   * - 1.2 GHz, 0.833 ns
     - +13.0
     - +12.5
     - +12.8

On the 1.2 GHz layout the worst end differs by only 0.5 ps, but single ends
still differ by up to 9.7 ps (``u_sched.pending[111]``: 19.3 ps in the tool,
29.0 ps in sign-off). The 1.2 GHz sign-off figures come from the
``func``/``SS`` results of its sign-off timing run (+12.97 ps, the same as
the full run that followed).

The project's timing reports (``scripts/report_timing.tcl`` and
``scripts/report_worst_paths.tcl``) now source the timer settings that the
Makefile names (``TIMING_SETTINGS``), which time such inputs one by one, so
``make timing_STAGE`` and ``make worst_paths`` read as sign-off does. The
flow's own repair keeps the tool's default, because a change there would
change the base's and the ECO's layouts, which stay as released. Its setup
is then pessimistic on those arcs and its hold optimistic by up to 8 ps on
a single arc. The 10 ps hold margin of the repair covers that, and sign-off
found hold at +9.4 ps (base) and +9.3 ps (1.2 GHz) at FF.

Output budgets
--------------

On the 1.2 GHz layout the tool reads the control outputs about 25 ps below
sign-off, with the joint-input setting off so that only this gap is left:

.. list-table:: Output slack at SS, 0.833 ns (ps)
   :header-rows: 1

   * - Port
     - Sign-off
     - Layout tool
     - Difference
   * - ``cmd_credit``
     - 181.0
     - 156.3
     - -24.7
   * - ``fill_ready``
     - 156.0
     - 131.8
     - -24.2
   * - ``drain_valid``
     - 230.1
     - 205.4
     - -24.6
   * - ``drain_last``
     - 218.7
     - 194.0
     - -24.7
   * - ``drain_data[60]``
     - 319.5
     - 301.6
     - -17.9

The output delays count from a reference register near the mean clock
arrival. Sign-off's timer takes that register's late arrival and gives no
reconvergence credit. The layout tool takes its early arrival and then adds
the credit of the path they share::

    sign-off       entry_value[52]/CLK  late arrival 255.0 ps, credit 0
    layout tool    act_held[0]/CLK      early arrival 219.8 ps, credit 10.3 ps

The 5% late and early derate on a clock path of about 250 ps accounts for
the 25 ps. The reference register also differs, because sign-off reads the
extraction before the constraints and the flow after them
(``g_queue[3].entry_value[52]`` against ``g_lane[4].g_column[1].act_held[0]``),
but every candidate lies near the mean, and in the cases seen the choice
moved the slack by 3.5 ps or less. On the base the same gap is 21.9 ps on the drain outputs.

The gap errs on the safe side. No setting was found that makes the tool
count from the late arrival, and none was tried in the flow. Two ways remain
open: a flow-side timing check that adds the reference register's late minus
early arrival, less the credit, to each output slack, or a copy of the
constraints for the flow alone that counts the outputs from the clock's edge
with the reference register's measured late latency added. Both leave
``constraints/func.sdc`` as sign-off reads it.

IR drop
-------

The final report read 7.46% (VDD) and 7.62% (VSS) at 164 mW on the base.
Three inputs of the analysis differ from sign-off's:

- Macro power. The kit's views carry about 5 mW of placeholder power a
  macro, 82.7 mW for the 16, where the specification assumes 17.6 mW.
- Activity. The default (0.1 on the inputs, carried through the logic) puts
  the cells at 81 mW. In sign-off's power check on the workload test, a cell
  output toggles 0.12 times a clock cycle on average (0.08 at the register
  outputs, 0.13 in the logic), and the gated clocks 0.48 times.
- Sources. The default spreads its own bumps over the die, where sign-off
  feeds each rail's nearest M9 strap at three points of each bump.

.. list-table:: Base IR drop by the input changed (VDD % / VSS %, power)
   :header-rows: 1

   * - Inputs
     - Drop
     - Power (mW)
   * - as built
     - 7.46 / 7.62
     - 164
   * - macros at 1.2 and 0.8 mW
     - 7.09 / 7.32
     - 99.0
   * - activity 0.12
     - 5.30 / 5.17
     - 102
   * - sources at the bumps
     - 10.83 / 9.82
     - 164
   * - macros and activity
     - 1.33 / 1.40
     - 37.0
   * - macros, activity and sources
     - 2.05 / 1.85
     - 37.0
   * - as above, M8 and M9 at 0.401 ohm per square (the hook)
     - 2.20 / 1.92
     - 37.0
   * - sign-off's own instance powers, sources and M8/M9 as the hook
     - 2.17 / 1.82
     - 30.4

Activity and macro power together take the drop from 7.5% to 1.4%. The
sources raise it again by 0.7 (VDD) and 0.45 (VSS) points, because the
default bumps feed the grid at more points than the chip will. The last row shows what is
left: given sign-off's own per-instance powers and the same sources, the
tool's solver reads 0.29 (VDD) and 0.18 (VSS) points below sign-off's. The
cells come to 19.4 mW where sign-off finds 12.8 mW, because the tool clocks
every register at the full rate while the workload gates them (sequential
8.9 against 4.2 mW, clock tree 5.0 against 2.7 mW, logic 5.5 against
5.9 mW). The two errors partly cancel.

The hook now sets the activity to 0.12, gives each macro its assumed power,
and wraps the final report's IR drop call so that it feeds each rail at the
bump points, with M8 and M9 at 0.401 ohm per square as in the sign-off IR
check. It computes the bump points from the layout's own M9 straps by the
rule of ``scripts/check_bumps.py``, and on the base it finds exactly the 27
VDD and 36 VSS points of ``signoff/mxu_common.toml``. The points are written
to ``VDD_bumps.vsrc`` and ``VSS_bumps.vsrc`` in the flow's objects folder. No
new committed input is needed. The wrapper runs after the final database,
DEF and netlist are written.

.. list-table:: Final report's IR drop, before and after the hook
   :header-rows: 1

   * - Layout
     - Before
     - After
     - Sign-off
   * - base, 0.937 ns
     - 7.46% / 7.62%, 164 mW
     - 2.20% / 1.92%, 37.0 mW
     - 2.46% / 2.00%, 30.4 mW
   * - 1.2 GHz, 0.833 ns
     - 11.77% / 11.45%, 186 mW
     - 2.36% / 1.84%, 40.0 mW
     - 2.56% / 2.04%, 32.4 mW

The flow's figure now lies 0.26 (VDD) and 0.08 (VSS) points below
sign-off's on the base, and 0.20 points below on both rails on the 1.2 GHz
revision. It reads low, so when you plan the grid on it, keep 0.3 points
beyond it below the 3% limit.

What was checked and what was not
---------------------------------

The final stage's writes were run again in a scratch session from
``6_1_fill.odb`` with the old and with the new hook. For both revisions and
both hooks, ``6_final.def``, ``6_final.v`` and ``6_final.odb`` are byte for
byte those in ``build/flow/results``. The IR figures come from a scratch
session that reads ``6_final.odb`` and ``6_final.spef`` and makes the final
report's calls. With the old hook it gives the flow's logged figures
exactly on both layouts. The final stage was not run through the flow.

Not settled:

- The activity 0.12 and the macro powers are the base's workload and the
  specification's assumption. The 1.2 GHz revision takes the same activity
  per cycle, which was not measured on its own netlist.
- The solver's remaining 0.2 to 0.3 points and the clock gating that the
  activity setting cannot express were not resolved.
- The joint-input setting stays out of the flow's repair, and the output
  budget gap stays open in the project's timing scripts and in the flow.
- The crossings into ``regs.response_data`` read about 117 ps higher in
  both timers when the constraints are read before the extraction than in
  sign-off, which reads the extraction first. This was seen, not traced.
