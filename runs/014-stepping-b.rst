Stepping B: functional ECO on the 1.2 GHz database
==================================================

Run: ``make REVISION=1200b finish stepping_b_checks``, ``make handoff_1200b``
and ``signoff run signoff/mxu_1200b.toml --record`` at cc0ed5c, on eight
threads, from the released 1.2 GHz database, whose DEF the run rebuilt byte
for byte as in release run 013 (sha256 0dd3f6d3...). The RTL patch and the
bench patch are those of cc0ed5c and d59ee3c. SRAM timing, power and IR drop
rest on the kit's typical-only SRAM views and are estimates.

Netlist change
--------------

The cones were found on the released netlist by their function (specification,
section Stepping B). Every net of the released netlist was simulated on 4,096
random register states, and the RTL's terms were matched by signature::

    ECO cones: inverted dispatch is on _009165_, net2216
    ECO cones: opcode bit 49 is on _009159_
    ECO cones: results pending is on _009161_
    ECO cones: unknown command started is on _009433_
    ECO cones: inverted dispatch without the READ wait is on _009164_
    ECO cones: APB access while idle is on _009331_
    ECO cones: APB start is on _009423_
    ECO cones: 9 cells added, 1 removed, 10 start pins reconnected

The released dispatch gate (``_046862_``, AO32) computes
``!h48 & h49 & results_pending | !base``. Moving its ``A2`` pin from the high
opcode bit onto the pending results, as ``A3`` already is, drops the high
bit, so opcode 00 now waits as 10 does. Every load of dispatch then sees the
new condition without a new cell. The unknown-command gate (``_047128_``,
NOR2) takes the new inverted dispatch on ``A``, so ``unknown_done``
completes both NOP and opcode 11 at their start, and ``eco_bad_command``
passes only opcode 11 on to ``STATUS.bad_command``.

On the APB side, ``eco_start`` gates the released start with the mapped
decode, and ``eco_refuse`` joins an unmapped idle access to the inverted
core-ready input of the ``ready`` and ``error`` flops. The error flop also
sees the finish of a passed access, which is never idle, so the access term
keeps its function exact. ``apb_prdata[24]`` was held at 0 by the tie cell
``_084061__2``. That cell is removed (it would be left without a load) and
listed under ``[frozen] except`` with its reason. ``eco_config_low``,
``eco_config`` and the output buffer ``eco_config_output`` drive the port
instead. A first layout without that buffer failed sign-off's
``port_buffers`` check, because every other output has one.

A first try named the new nets after their cells, and sign-off's netlist
reader stopped on the duplicate name (``Cannot add cell `\eco_bad_command'
because a signal with the same name was already created``). The nets now end
in ``_net``.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - Routed netlist against stepping B's RTL (``make REVISION=1200b equivalence``)
     - proved equivalent, 69 s
   * - Routed netlist against the synthesized patched RTL, simulated
     - 9,708 compare points, 0 differ on 4,096 patterns
   * - Routed netlist against the released 1.2 GHz netlist, registers paired
       by name (``stepping_b_changed_points``)
     - 32,013 compare points compared, 217 differ, all of them listed
   * - The same, simulated (``stepping_b_points``)
     - 9,719 compare points, 217 differ, all of them listed

The 217 points are those of ``eco/stepping_b/changed_points.txt``. The 200
command entries, both queue pointers and the three count bits change, because
a NOP now waits, so the queue moves at other edges. ``running_last`` is loaded
at dispatch. ``unknown_done`` now also completes a NOP, and ``STATUS`` bit 2
(``bad_command``) comes from opcode 11 only. ``STATUS`` bit 3 (``overflow``)
changes, because a command that arrives while a NOP waits in a full queue is
dropped. The APB slave's ``busy``, ``ready``, ``error``, request toggle and
request clock gate enable change because unmapped accesses are refused, and
``apb_prdata[24]`` carries the stepping. ``cmd.running`` does not change: a
NOP held back leaves it as the released dispatch would have.

Each of these checks failed once on a bad input: the simulated comparison on
a change list without ``eco_bad_command`` (``regs.flags[2]/D`` differs), the
proved comparison on a list without ``apb_prdata`` (``unexpected difference
apb_prdata[24]``), and the clock comparison on a copy with an insertion
1,000 ps longer.

Layout
------

The layout stage (``eco/stepping_b/layout.tcl``) locked every start cell,
lifted the fill and decap cells, placed the nine new cells beside their
neighbours, put back every lifted cell that no new cell covers under its own
name and place, and filled the gaps. It then routed the 28 touched nets
incrementally. No repair was needed, so the stage made no threshold swap and
added no buffer.

.. list-table:: Changes against the released 1.2 GHz layout
   :header-rows: 1

   * - Item
     - Count
   * - Standard cells added, removed, resized, moved
     - 9, 1 (the tie cell), 0, 0
   * - Fill and decap cells removed under new cells, added in the gaps
     - 13, 21
   * - Tap cells and macros changed
     - 0
   * - Nets routed again
     - 28 of 53,392, all of them touched, none untouched
   * - Router violations after the incremental route
     - 0

These 13 fill and decap cells made room for the new cells, and 21 new fill
and decap cells (named ``ECO_FILL_*``) fill what the new cells left of their
sites. Sign-off's ``frozen`` check does not count fill cells, so they need no
exception.

.. list-table:: Fill and decap cells taken out
   :header-rows: 1

   * - Cells
     - Master
     - For
   * - ``FILLER_489_615``
     - DECAPx10 (RVT)
     - ``eco_bad_command``
   * - ``FILLER_508_185``
     - DECAPx10 (RVT)
     - ``eco_config_low``
   * - ``FILLER_511_170``, ``FILLER_511_176``
     - DECAPx2, FILLERxp5 (LVT)
     - ``eco_config``
   * - ``FILLER_542_794``, ``FILLER_542_816``
     - DECAPx10 (LVT)
     - ``eco_config_output``
   * - ``FILLER_547_89``, ``FILLER_547_103``, ``FILLER_547_107``
     - DECAPx6, DECAPx1, FILLERxp5 (RVT)
     - ``eco_refuse``
   * - ``FILLER_548_93``, ``FILLER_548_107``
     - DECAPx6, DECAPx1 (RVT)
     - ``eco_start``
   * - ``FILLER_554_105``
     - DECAPx10 (RVT)
     - ``eco_mapped``, ``eco_unmapped``
   * - ``FILLER_557_114``
     - DECAPx6 (RVT)
     - ``eco_unmapped_high``

The decap cells taken out have 72 units of decap width (DECAPx1 counts one)
of the die's 276,226 (0.03%), and part of that comes back in the new fill. ``eco_bad_command`` stands at (35.4, 134.2) um in the command unit.
The APB cells stand at x 7.7 to 12.2 um and y 139 to 153 um beside the APB
slave's registers, and the output buffer at (46.0, 148.5) um, halfway to the
``apb_prdata[24]`` pin on the north edge.

Timing on the changed paths, sign-off's extraction of each layout:

.. list-table:: Worst slack into the changed compare points (ps)
   :header-rows: 1

   * - Endpoints
     - Setup SS, released
     - Setup SS, stepping B
     - Hold FF, released
     - Hold FF, stepping B
   * - ``cmd.entries``
     - 43.9
     - 43.9
     - 21.0
     - 21.0
   * - ``cmd.read_pointer``
     - 318.9
     - 307.2
     - 47.2
     - 47.2
   * - ``cmd.waiting``
     - 34.3
     - 34.3
     - 36.6
     - 36.6
   * - ``cmd.unknown_done``
     - 381.1
     - 381.1
     - 67.8
     - 71.1
   * - ``regs.flags[2]``, ``regs.flags[3]``
     - 358.9, 304.2
     - 355.2, 300.4
     - 58.2, 35.6
     - 58.2, 35.6
   * - ``apb.ready``, ``apb.error``, ``apb.busy``
     - 4,790.6, 4,759.5, 4,738.4
     - 4,706.2, 4,667.9, 4,686.4
     - 28.3, 40.9, 39.2
     - 30.3, 41.1, 51.8
   * - ``apb.request_gate`` enable
     - 4,698.5
     - 4,646.3
     - 65.1
     - 75.1
   * - ``apb_prdata[24]``
     - tied, not timed
     - 4,651.4
     - tied, not timed
     - 83.7

The worst command-unit end is still ``cmd.waiting`` from ``cmd_valid``, as
released. The whole block's setup slack stays +13.0 ps and its hold slack
+9.3 ps. Insertion and skew equal the released revision's at SS, TT and FF
within 0.1 ps (``stepping_b_clock``). The first comparison, held to 0.05 ps,
failed on the SS insertion at registers (278.4 against 278.5 ps): the clock
wires are unchanged, but a rerouted signal wire beside one changes its
coupling. The comparison now allows 0.15 ps.

Metal-only
----------

Had the change been made in the metal layers alone, the base layers would
have needed these spare cells before tapeout, near the APB slave (eight)
and the command unit (one):

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Serves
   * - AND2
     - 3
     - ``eco_bad_command``, ``eco_start``, ``eco_config``
   * - AO21
     - 2
     - ``eco_unmapped``, ``eco_refuse``
   * - AND5
     - 1
     - ``eco_config_low``
   * - OR3
     - 1
     - ``eco_unmapped_high``
   * - INV
     - 1
     - ``eco_mapped``
   * - BUF
     - 1
     - ``eco_config_output``

The ten reconnected pins and the removed tie cell need no spare. Nine spares
of five kinds in all, placed as pairs of cells within about 20 um of those
two units, would have served.

Sign-off
--------

``signoff run signoff/mxu_1200b.toml`` gave SIGNOFF PASS after two fixes. The
first run failed ``structure``, ``frozen`` and ``electrical``:

* ``structure``: the common include listed ``apb_prdata[24]`` as a constant
  output, which it no longer is. The entry moved from the common include
  into each configuration, and stepping B's leaves bit 24 out. The released
  configurations judge exactly what they judged before.
* ``frozen``: the removed tie cell, now listed under ``except``.
* ``electrical``: ``port_buffers`` on ``apb_prdata[24]``, fixed by the output
  buffer.

Lines from the passing run::

    PASS  frozen       7 of 7 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  slack        39 of 39 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 721 s
    PASS  bench        16 of 16 items passed, 811 s
    PASS  rtl          7 of 7 items passed, 902 s

Layout readings
---------------

The released 1.2 GHz layout went to detailed routing after a global route
that first listed 29 edges over capacity, where the base listed 8. The
``GRT-9011`` line that names (62.7, 62.7) to (65.0, 65.0) um gives the
tightest density, not the edges. ``scripts/trace_overflow.tcl`` places the
edges (27 on M6, 2 on M5, each one track over) beside the pin edges of the
mirrored operand-buffer SRAMs at x = 26.4, 33.6, 41.9 and 57.5 um, where nets
from the channel at x 10.8 to 18.0 um cross the macros on M5 and M6 to reach
the pins. They carry 166 nets: SRAM read data, the bank-select AO32 muxes,
fill write data and 30 repair buffers. The 1.2 GHz layout has 3,241 hold
buffers against the base's 2,697 (580 against 444 in that channel), which is
where the extra edges come from. After timing repair the incremental global
route left 9 edges (base 4), and detailed routing ended with 0 violations in
both.

Sign-off's 11 ``GATE.S.1`` markers at (27.4, 75.8) um lie at a row-end
corner made by the 1.0 um halo of ``groups[1].opbuf.value_banks[3]``, where
an SDFHx1 of the activation stream meets a LVT filler and the row below
starts with a tap cell. The SDFH's gates start 2 nm above those of the filler
and tap cells, and the deck's pitch check measures 88 nm past the shorter
gate. With the gate ends levelled, or the row below removed, the rule gives 0
markers on the cut-out, so the cause is the kit cells' own gate ends, the
stock-block kind (ASAP7 design rule manual, section 3.4, GATE design rules,
note 1 of the table). The base has the same kind: over the whole die the
rule gives 99 markers at 9 sites in the base and 110 at 10 sites in the
1.2 GHz layout, and the base's 52 sampled windows missed all of them.
``scripts/trace_markers.py`` lists the cells under each marker.

Neither matters for stepping B's routing. The command unit's registers lie
in (20.5, 126.6) to (58.8, 139.1) um and the APB slave's in (6.3, 140.7) to
(15.8, 152.3) um, 29 um or more from the nearest overflow edge and 50 um or
more from the marker site. The new cells all stand at y = 134 um or above,
and the 28 rerouted nets join cells of those two units, the APB input buffers
and the ``apb_prdata[24]`` pin.

To repeat the readings::

    env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        LAYOUT_DEF=build/flow/results/asap7/mxu/columns4_1200/6_final.def \
        GRT_LOG=build/flow/logs/asap7/mxu/columns4_1200/5_1_grt.log UNITS="cmd apb" \
        openroad -no_init -exit scripts/trace_overflow.tcl
    python3 scripts/trace_markers.py build/signoff/mxu_1200/drc/violations.txt \
        --def build/flow/results/asap7/mxu/columns4_1200/6_final.def --units cmd apb

Both stop with an error on a missing or unreadable report (seen on a
missing log, a corrupted congestion report, a missing DRC report, a bad
marker line and a broken marker database).

Not checked
-----------

The whole-die ``GATE.S.1`` count comes from a one-rule run of the deck, not
from sign-off, which samples windows. Whether the single-filler
``GATE.S.1`` sites share the gate-end cause was not checked. The comparison
against the released netlist names every differing point, and the equivalence
checker marks its list of differences as truncated, although the list holds
all 217 points that it counted. The simulated comparison finds the same 217.
