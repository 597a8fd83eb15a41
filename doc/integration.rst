Lavender-MXU integration
========================

Lavender-MXU is a hard block of 157.14 x 157.14 um in the ASAP7 kit, with
16 SRAM macros inside, two clocks (``clk`` and ``pclk``) and its supplies on
an M9 mesh. It ships in five revisions with the same ports, pins, outline,
macro placement, bump map and, from release 1.5, M9 power pattern, so each
drops into the same slot of the array. A sixth, the register-file derivative,
drops into the same slot with the same pins, bumps and M9 pattern, and builds
its result banks from the register file (see `Register-file derivative`_).
A seventh, compact revision has the
base's function and ports in a
138.24 um square for a smaller die, with pins, bump map and grid of its own
(see `Compact revision`_).
This page tells you how to place it, power it, clock it and time it at the
top. The ports, commands and registers are described in the interface guide,
and the layout in the specification.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - ``clk``
     - Views
     - Layout
   * - Base
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/base/
     - release run 006 (commit d38388d), releases 1.0 to 1.4 (runs 009, 013,
       015, 017 and 020), byte for byte the same; release 1.5 (run 022) adds
       the grid's metal-only change, kept byte for byte in releases 1.5.1
       and 1.6 (runs 023 and 025)
   * - ECO
     - 1.1 GHz (0.909 ns)
     - build/flow/handoff/eco/
     - the timing ECO of the base layout (run 008), releases 1.0 to 1.4
       (runs 009, 013, 015, 017 and 020); release 1.5 adds the grid's
       metal-only change, kept in releases 1.5.1 and 1.6
   * - 1.2 GHz
     - 1.2 GHz (0.833 ns)
     - build/flow/handoff/1200/
     - a layout of its own from the frozen RTL in the base's outline and
       pins (run 011), releases 1.1 to 1.4 (runs 013, 015, 017 and 020);
       release 1.5 adds the grid's metal-only change, kept in releases 1.5.1
       and 1.6
   * - 1.2 GHz, stepping B
     - 1.2 GHz (0.833 ns)
     - build/flow/handoff/1200b/
     - a functional ECO of the 1.2 GHz layout of release 1.1 (run 014),
       releases 1.2 to 1.4 (runs 015, 017 and 020); release 1.5 adds the
       grid's metal-only change, kept in releases 1.5.1 and 1.6
   * - Compact
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/compact/
     - a layout of its own from the frozen RTL at 65% starting utilization
       (run 016), releases 1.3 to 1.6 (runs 017, 020, 022, 023 and 025),
       byte for byte the same
   * - Low-power
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/lowpower/
     - a layout of its own in the base's slot (run 019), releases 1.4 to 1.6
       (runs 020, 022, 023 and 025), byte for byte the same
   * - Register-file derivative
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/regfile/
     - a layout of its own in the base's slot, with register-file result
       banks (run 024), release 1.6 (run 025), byte for byte the same

Every revision runs ``pclk`` at 100 MHz. Each folder holds the same set of
views. The 1.2 GHz revision has its own cells, clock tree and wiring, so its
netlist, extraction, timing models, clock arrivals and reference pins are its
own. What the top sees at the edge (ports, pin shapes and order, outline and
supply straps) is the base's, and ``make revision_1200_scripts`` checks that
against the base's routed DEF.

.. list-table:: Views of a revision
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``mxu.odb``, ``mxu.def``
     - Routed database in the router's own format, and its DEF, which other
       tools read.
   * - ``mxu.gds``
     - Merged layout.
   * - ``mxu.lef``
     - Abstract. Signal pins as laid, VDD and VSS on the M9 straps, and
       obstructions over the whole die on every layer up to M8.
   * - ``mxu_func_SS.lib`` and the like
     - Timing model, one for each corner (SS, TT, FF) and mode (``func``,
       ``shift``). Library ``mxu_MODE_CORNER``, cell ``mxu``.
   * - ``mxu.v``, ``mxu.spef``
     - Routed netlist and its extraction, one RC corner for all three
       corners.
   * - ``mxu_func.sdc``, ``mxu_shift.sdc``
     - The block's constraints of each mode, as plain SDC (see
       `Port budgets`_).
   * - ``check_views.txt``
     - Result of the view check (see `Building and checking the views`_).

Timing through the SRAM macros rests on their typical-only views, derated by
10% each way at SS and FF, so it is an estimate in every model.

Release 1.5 changes the base, ECO, 1.2 GHz and stepping B views only where
the grid's metal-only change reaches them: the abstracts gain the two M9
strap pairs as supply pins (nine per rail), and the timing models move by the
coupling of the M7 wires beneath the new straps, at most 1.72 ps in any table
(a ``scan_in[1]`` constraint in the shift models) and 0.29 fF in a pin's
capacitance, against release 1.4's models taken at the same breakpoints
(``make grid_views``, limit 2 ps and 0.5 fF, run 021). The SDCs' budgets are
unchanged. Clock arrivals move by 0.1 ps at most, which in the base and ECO
SDCs moves the ``clk`` reference pin to ``product[0]`` of the same PE, at the
same 229.4 ps at SS (see `Port budgets`_).

Placement and abutment
----------------------

Another tile abuts the south edge. That edge has no pin, so the neighbour can
be placed against it with no channel. The M9 straps run the full height of
the die, from the south edge to the north edge, so a neighbour with straps at
the same x positions continues them across the seam. The other three edges
carry the pins of the links and need routing room at the top. Layers M1 to M8
are blocked over the whole die. On M9 the block has its supply straps alone.

Pins
----

Signal pins sit on the die edge. They are 0.084 x 0.024 um on M4 on the
west and east edges and 0.024 x 0.084 um on M5 on the north edge. The
abstract gives each pin's exact position, and the specification (section
Pins) gives the span that each group takes.

.. list-table:: Pins by edge and layer (base revision, as counted by the view check)
   :header-rows: 1
   :widths: 12 10 62 16

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - Fill link: ``fill_valid``, ``fill_addr[11:0]``, ``fill_data[127:0]``,
       ``fill_ready``
     - 142
   * - East
     - M4
     - Drain link: ``drain_valid``, ``drain_data[127:0]``, ``drain_last``,
       ``drain_ready``
     - 131
   * - North
     - M5
     - Command link, APB3, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
       ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 171
   * - South
     - 
     - none
     - 0
   * - Die
     - M9
     - ``VDD``, ``VSS``
     - 9 straps each (7 in the base, ECO, 1.2 GHz and stepping B layouts up
       to release 1.4)

Power
-----

You connect VDD and VSS on M9, where the abstract has their only pins. From
release 1.5 on, every revision in the slot (base, ECO, 1.2 GHz, stepping B and
low-power) presents one M9 power pattern, pins included: each rail has nine
straps of 1.6 um across the full height and a supply pin over each. Seven
pairs follow the mesh's pitch of 21.6 um, and one pair more stands under each
of the two bump columns that the mesh misses. Below M9 the block's own grid
takes the supplies down to the cell rails (specification, section Power
grid).

.. list-table:: M9 supply straps and pins (x of the strap edges, um), every slot revision from release 1.5
   :header-rows: 1

   * - Rail
     - Mesh straps
     - Under the bump columns
     - Straps and pins
   * - VSS
     - 5.36 to 6.96, then every 21.6 to 134.96 to 136.56
     - 121.6 to 123.2 and 149.2 to 150.8
     - 9
   * - VDD
     - 7.96 to 9.56, then every 21.6 to 137.56 to 139.16
     - 124.2 to 125.8 and 151.8 to 153.4
     - 9

.. image:: images/grid_base.png
   :width: 400
   :alt: M8 and M9 supply straps of the slot revisions from release 1.5

The picture shows the M8 and M9 straps of the base from release 1.5, which
the other slot revisions share (``make grid_image``).

The base, ECO, 1.2 GHz and stepping B layouts of release 1.4 had the seven
mesh pairs alone, and the two columns of bumps at x = 125 um (VDD) and
x = 150 um (VSS) lay beyond their strap, so those layouts needed a connection
above M9 from the top. Release 1.5 adds the two strap pairs, their supply
pins and their V8 vias to those four layouts by a change of the M9 and V8
masks alone (specification, section The grid's metal-only change in the
base's slot). Every other mask, the cells, the wiring from M1 to M8, the
signal pins and the timing stay as released. The top needs no wire above M9:
each pad of the slot's map lies over a strap of its own rail. The top's own
M9, if any, must keep clear of all nine straps of each rail, which the
abstract now shows as pins.

The specification allows a static drop of 3% of each rail at SS. The block
was signed off with bumps on a 50 um pitch for each rail. VSS bumps lie on the
50 um grid from the tile's origin and are shared with the neighbours at the
edges, and VDD bumps are offset by 25 um in x and y. Each bump is a 16 um pad
that feeds the strap of its rail under it at three points 8 um apart.
``make check_bumps`` recomputes the supply points from the routed layout and
the bump map (``make grid_checks`` for the four changed layouts). With these
bumps the block itself takes the share below, and whatever lies above the
straps (bumps, package and the top's own grid) must fit in the rest. If your
bumps differ, run the IR check again with their positions.

.. list-table:: Static IR drop at SS, 0.63 V, on the workload, with the supply points at the pads (estimates)
   :header-rows: 1

   * - Revision
     - Rail
     - Taken by the block
     - Left to the top of the 3%
     - Release 1.4, fed as if a wire above M9 reached the straps
     - Source
   * - Base, 0.937 ns
     - VDD
     - 2.47% (15.5 mV)
     - 0.53% (3.4 mV)
     - 2.46%
     - run 021
   * - Base, 0.937 ns
     - VSS
     - 2.02% (12.7 mV)
     - 0.98% (6.2 mV)
     - 2.00%
     - run 021
   * - ECO, 0.909 ns
     - VDD
     - 2.49% (15.7 mV)
     - 0.51% (3.2 mV)
     - 2.48%
     - run 021
   * - ECO, 0.909 ns
     - VSS
     - 2.05% (12.9 mV)
     - 0.95% (6.0 mV)
     - 2.02%
     - run 021
   * - 1.2 GHz, 0.833 ns
     - VDD
     - 2.57% (16.2 mV)
     - 0.43% (2.7 mV)
     - 2.56%
     - run 021
   * - 1.2 GHz, 0.833 ns
     - VSS
     - 2.05% (12.9 mV)
     - 0.95% (6.0 mV)
     - 2.04%
     - run 021
   * - Stepping B, 0.833 ns
     - VDD
     - 2.57% (16.2 mV)
     - 0.43% (2.7 mV)
     - 2.56%
     - run 021
   * - Stepping B, 0.833 ns
     - VSS
     - 2.05% (12.9 mV)
     - 0.95% (6.0 mV)
     - 2.04%
     - run 021
   * - Low-power, 0.937 ns
     - VDD
     - 2.41% (15.2 mV)
     - 0.59% (3.7 mV)
     - the same (its own grid had the pairs)
     - run 019
   * - Low-power, 0.937 ns
     - VSS
     - 2.07% (13.0 mV)
     - 0.93% (5.9 mV)
     - the same
     - run 019

The figures are estimates, because the SRAM macros' views carry only
placeholder power and sign-off assumed 17.6 mW for the 16 macros.

The workload takes 30.4 mW in the base, 30.9 mW in the ECO revision and
32.4 mW in the 1.2 GHz revision, at SS. In the 1.2 GHz revision the cells
take 14.8 mW (0.47 mW of it leakage, from its 7.8% SLVT and 20.9% LVT) and
the macros the same assumed 17.6 mW. If the macros' own power rises with the
clock, as their dynamic part would, they take about 19.8 mW at 1.2 GHz and
the VDD drop rises to about 2.8%. That figure is an open estimate, because
the kit has no power model for the SRAMs.

Clocks
------

``clk`` and ``pclk`` each enter one tree at their pin, and the timing models
hold the insertion of both. Balance your tree so that the top's registers on
each link are clocked at about the mean arrival of the block's registers,
which is the arrival at the block's clock pin plus the mean below.

.. list-table:: Clock arrival inside the block (ps, late derate, from the clock pin)
   :header-rows: 1
   :widths: 18 10 16 12 18 10 16

   * - Revision
     - Corner
     - ``clk`` registers, latest (mean)
     - ``clk`` skew, late to late
     - ``clk`` SRAM clock pins
     - ``pclk`` registers, latest
     - Source
   * - Base
     - SS
     - 259.6 (247.9)
     - 24.0
     - 258.6 to 308.3
     - 87.9
     - run 006
   * - Base
     - TT
     - 193.4 (183.4)
     - 21.2
     - 188.1 to 229.2
     - 64.0
     - run 006 layout, at TT
   * - Base
     - FF
     - 158.0 (147.3)
     - 21.5
     - 148.3 to 184.4
     - 51.1
     - run 006 layout, at FF
   * - ECO
     - SS, TT, FF
     - as the base at each corner
     - as the base
     - as the base
     - as the base
     - run 008
   * - 1.2 GHz
     - SS
     - 278.4 (257.7)
     - 33.8
     - 264.8 to 322.8
     - 86.5
     - run 011
   * - 1.2 GHz
     - TT
     - 204.1 (190.9)
     - 22.6
     - 193.4 to 239.4
     - 63.5
     - run 011
   * - 1.2 GHz
     - FF
     - 165.8 (153.1)
     - 20.8
     - 152.9 to 192.2
     - 50.9
     - run 011

The TT and FF rows were measured on the routed layout of run 006 by
``make handoff`` and by ``scripts/report_clock.tcl`` with the typical and
fast libraries, which give the same figures. The ECO changes no clock cell,
clock wire or sink, and ``make handoff`` and ``make eco_clock_report`` read
the same figures on its layout to the tenth of a picosecond at every corner
(run 008). The 1.2 GHz rows come from ``scripts/report_clock.tcl`` on that
revision's routed layout at each corner. Its tree is its own, 10 to 19 ps
longer than the base's at SS, so balance your tree to the revision that you
place.
Every figure assumes the constraints' ``BUFx4_ASAP7_75t_R`` on the clock
pin, and the SRAM figures use the macros' typical pin loads, so those are
estimates. The timing models count their arcs from the clock pin with no
driver, so your own driver and slew apply.

Port budgets
------------

Each link leaves a share of the period outside the block, counted from the
mean clock arrival at the block's registers, so the block's insertion does
not eat into it. The hand-off SDC gives these budgets as plain numbers
against a reference register clock pin, the register nearest the mean at
every corner, and names that pin and its arrival at each corner in its
header. It reads in any STA tool that has the block's netlist, with no
variable, ``expr`` or ``source``. Where you time the block as its Liberty
model, count each budget from the clock edge at the block's pin plus the
reference's arrival at the corner.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Link
     - Outside the block
     - Base (0.937 ns)
     - ECO (0.909 ns)
     - 1.2 GHz (0.833 ns)
   * - Fill, in and out
     - 45%
     - 421.65
     - 409.05
     - 374.85
   * - Command, in and out
     - 50%
     - 468.5
     - 454.5
     - 416.5
   * - Drain, in and out
     - 40%
     - 374.8
     - 363.6
     - 333.2
   * - APB3, in and out
     - 50% of ``pclk``
     - 5,000
     - 5,000
     - 5,000

Every input has a minimum delay of 0. The SDC keeps the block's assumed
environment, a ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every output.

.. list-table:: Reference arrival of the base revision (ps, midway between early and late)
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - ``clk``
     - ``compute.u_array.g_lane[1].g_column[3].u_pe.product[0]$_DFF_P_/CLK``
       (``product[12]`` of the same PE up to release 1.4)
     - 229.4
     - 170.1
     - 136.9
   * - ``pclk``
     - ``apb.read_data[5]$_DFF_P_/CLK``
     - 79.5
     - 57.5
     - 45.5
   * - ECO, both
     - the same pins
     - as the base
     - as the base
     - as the base
   * - 1.2 GHz, ``clk``
     - ``compute.u_array.g_lane[7].g_column[3].u_pe.product[6]$_DFF_P_/CLK``
     - 238.8
     - 177.3
     - 142.2
   * - 1.2 GHz, ``pclk``
     - ``apb.read_data[15]$_DFF_P_/CLK``
     - 77.8
     - 56.9
     - 45.5

The SDC header also gives the reference's early and late arrival. Tools
differ in which of them they take for an output budget: OpenSTA takes the
late one and the router the early one, so output slacks can differ between
them by up to that spread. Sign-off picks its reference at each corner alone,
so its port slacks can also differ from those of the hand-off SDC by the few
picoseconds that separate the two registers' clock paths.

What the timing models leave out
--------------------------------

The models hold the block's arcs and checks at its ports, but no path
exception. You must constrain the following at the top, as the block's own
constraints do.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Paths
     - Constraint
   * - Between ``clk`` and ``pclk``, both ways
     - The clocks are asynchronous. Bound each crossing to one core period
       with ``-ignore_clock_latency`` and give it no hold check. The
       1.2 GHz revision's ``func`` constraints bound them to 833 ps.
   * - From ``rst_n`` and ``presetn``
     - Bound to one core period with ``-ignore_clock_latency``, no hold
       check. The ``func`` models give both only a setup check against their
       clock, and the ``shift`` models none.
   * - To ``scan_out[10:0]`` in ``func``
     - Bound to one core period with ``-ignore_clock_latency``, no hold
       check. The ``func`` models give them a plain clock-to-output arc.

``test_mode`` and ``scan_en`` have no arc in either mode, and ``scan_in``
none in ``func``. Hold them static as the modes require.

Reset and credits
-----------------

Both resets are active low, asserted asynchronously and released through a
synchronizer in each domain. They may be asserted in any order and at any
time. The interface guide (sections Resets and Commands) gives the full
behaviour.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - What you must do or can expect
   * - Power-up
     - Hold ``rst_n`` and ``presetn`` low for at least five ``pclk`` cycles,
       so that the APB bridge's toggles start equal.
   * - ``rst_n`` low
     - ``fill_ready``, ``drain_valid`` and ``cmd_credit`` fall at once.
       Commands waiting or running are dropped without a credit, so clear
       your credit count to 0.
   * - ``rst_n`` released
     - ``fill_ready`` rises about four cycles later. Four credits follow on
       four consecutive cycles, the first in the cycle after the 20th, 21st
       or 22nd rising edge of ``clk`` after the release.
       Be counting credits 16 cycles after you release ``rst_n``.
   * - Commands
     - Send a command only with a credit in hand. Each completed command
       returns one credit, one cycle high on ``cmd_credit``.
   * - ``presetn`` low
     - The APB slave is reset and the core runs on. While the core is in
       reset, APB accesses end with ``apb_pslverr`` and have no effect.

Hold ``test_mode`` at 0 in mission mode, because it bypasses the reset
synchronizers.

Scan chains and shift mode
--------------------------

The block has eleven chains, stitched by location (specification, section
Scan chains). Each flip-flop passes its inverted output on, so a chain of odd
length returns its data inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Inverted at ``scan_out``
   * - 0 to 3
     - ``clk``
     - 727
     - yes
   * - 4 to 9
     - ``clk``
     - 726
     - no
   * - 10
     - ``pclk``
     - 57
     - yes

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets released,
and run both clocks at 10 ns. Every port then has 50% of the shift period
outside the block. Time shift with the ``mxu_shift_*`` models and
``mxu_shift.sdc``. Capture has no view of its own, and the netlist checks do
not cover it (Lavender-MXU netlist checks, section What is not covered).

Stepping B
----------

Stepping B is the 1.2 GHz revision with a functional change that software
sees, made on its routed database. Every released cell keeps its place, the
clock tree and its arrivals are those of the 1.2 GHz revision, and nine cells
are added in free sites (specification, section Stepping B). For the top,
three things differ:

* Opcode 00 is NOP, a fence that waits for earlier results and returns a
  credit, instead of an unknown command. Opcode 11 is still unknown.
* An APB access at offsets 0x18 to 0xFC completes with ``apb_pslverr`` after
  one wait state and has no effect. ``apb_prdata`` is not defined then.
* ``CONFIG`` bits 31:24 read 1, so software can tell stepping B from the
  released parts, which read 0. ``apb_prdata[24]`` is now driven by logic
  and has a clock-to-output arc from ``pclk``, where the released models have
  none.

The ``clk`` side of the timing models is unchanged within 1 ps. On the
``pclk`` side the new decode lengthens the APB inputs' setup, and bit 24 gains
its arc. The figures below are the largest entries of each table, from the
views of run 014:

.. list-table:: Timing model arcs that differ (ps)
   :header-rows: 1

   * - Arc
     - 1.2 GHz, SS
     - Stepping B, SS
     - 1.2 GHz, FF
     - Stepping B, FF
   * - ``apb_paddr[7:3]`` setup to ``pclk``
     - 117 to 120
     - 272 to 321
     - 63 to 65
     - 142 to 165
   * - ``apb_psel``, ``apb_penable`` setup to ``pclk``
     - 249 to 251
     - 276 to 278
     - 116 to 117
     - 130 to 131
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable`` hold to ``pclk``
     - 38 to 63
     - 34 to 61
     - 28 to 44
     - 26 to 43
   * - ``pclk`` to ``apb_prdata[24]``
     - none (tied low)
     - 780
     - none
     - 395

Each of these is far inside the APB budgets of 5 ns for inputs and outputs.
The workload takes 32.4 mW at SS, the same as the 1.2 GHz revision to within
0.1 mW (run 014, and release run 015 on the same layout), and the static
drop is 2.56% on VDD and 2.04% on VSS. Both
are estimates, for the same reason as in the other revisions.

Compact revision
----------------

The compact revision is the base's netlist laid out again in a 138.24 um
square (19,110 um2, 22.6% less than the base's 24,693 um2) for the next
part's smaller die. Its ports, functions, clocks, modes and port budgets are
the base's, and software sees the base exactly. It does not fit the base's
slot: the outline, the pin positions, the bump map and the grid differ, so
the top places it in a slot of its own.

**Outline.** The die is 138.24 x 138.24 um with the core 2.16 um inside each
edge. The operand banks stand in the same four columns at the same offsets
from the south-west corner of the core, and the result banks along the east
edge.

**Pins.** Each edge keeps the base's ports in the base's order, on the same
layers and with the same shapes, at the base's positions scaled by 0.8797 and
at least 0.096 um apart. The south edge has no pin.

.. list-table:: Pin spans (um from the die's corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Base
     - Compact
   * - West
     - M4
     - 142
     - 39.0 to 107.2
     - 34.3 to 94.3
   * - East
     - M4
     - 131
     - 61.6 to 118.2
     - 54.2 to 104.0
   * - North
     - M5
     - 171
     - 0.8 to 156.3
     - 0.7 to 137.8

**Bumps and grid.** The bump map keeps its rule: each rail on a 50 um pitch
from the tile's origin, VSS at 0, 50 and 100 um in x and y, VDD at 25, 75 and
125 um. On this die VSS has 9 bumps (none east or north of 100 um) and VDD 9.
Under every 25 um bump column lies a pair of 1.6 um M9 straps, VSS 3.0 um and
VDD 5.6 um east of the column, so each 16 um pad lies over a strap of its
rail, also when abutted tiles see the map at another offset. The abstract
gives VDD and VSS six M9 straps each. Sign-off reads a static drop of
2.69% on VDD and 2.38% on VSS at SS (run 016), and the flow read
2.31% and 2.12% with the map moved by 25 um in x and y. Both are estimates.

**Clocks and timing models.** The tree is the compact layout's own.
Insertion at SS is at most 293.7 ps at the registers and 327.3 ps at the SRAM
clock pins (350 allowed), and the reference register
of the SDC arrives at 253.8 ps at SS against 229.4 ps in the base, so the
models' clock-to-output arcs are longer and the input hold arcs larger. The
largest entries of each table of the functional models:

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Compact, SS
     - Base, FF
     - Compact, FF
   * - ``clk`` to ``drain_data``
     - 711
     - 791
     - 347
     - 386
   * - ``clk`` to ``drain_valid``
     - 809
     - 879
     - 431
     - 440
   * - ``clk`` to ``fill_ready``
     - 767
     - 811
     - 429
     - 436
   * - ``fill_data`` hold to ``clk``
     - 176
     - 208
     - 117
     - 128
   * - ``cmd_data`` hold to ``clk``
     - 183
     - 193
     - 117
     - 120
   * - ``drain_ready`` setup to ``clk``
     - 140
     - 241
     - 99
     - 132

Every output arc stays inside the port budgets, which sign-off checks on the
block (worst output setup slack +115 ps at SS). The ``pclk`` side changes by
less than 20 ps.

**Power.** The workload takes 30.4 mW at SS (base 30.4 mW), of which
17.6 mW is the assumed macro power. This is an estimate for the same reason as
in the other revisions.

Low-power revision
------------------

The low-power revision drops into the base's slot unchanged. Its outline,
core, pins (positions, layers, shapes and order), macro placement, bump map,
ports, functions, clocks, modes and port budgets are the base's, and software
sees the base exactly. Its netlist is its own: 25 more clock gates, on
register enables that synthesis found, and a clock tree, placement and
sizing made for power. What differs for you is below.

**Grid.** The abstract gives VDD and VSS nine M9 straps each, the base's
seven and one pair more under each of two bump columns: VSS at 121.6 to
123.2 um with VDD at 124.2 to 125.8 um, and VSS at 149.2 to 150.8 um with
VDD at 151.8 to 153.4 um. Every bump of the slot's map lies over a strap of
its own rail. From release 1.5 the base, ECO, 1.2 GHz and stepping B layouts
carry the same pairs and pins (see `Power`_), so all five slot revisions
present one M9 power pattern. Sign-off reads a static drop of 2.41% on VDD
and 2.07% on VSS at SS (run 019), against the base's 2.47% and 2.02% with the
same supply points (run 021). Both are estimates.

**Clocks and timing models.** The tree is the revision's own. Insertion at
SS is at most 285.0 ps at the registers and 289.7 ps at the SRAM clock pins
(350 allowed), and the reference register of the SDC
(``compute.u_array.g_lane[3].g_column[3].u_pe.product[4]$_DFF_P_/CLK``)
arrives at 246.1 ps at SS, 173.1 ps at TT and 132.9 ps at FF, against 229.4,
170.1 and 136.9 ps in the base. The largest entries of each table of the
functional models, rise and fall together:

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Low-power, SS
     - Base, FF
     - Low-power, FF
   * - ``clk`` to ``drain_data``
     - 711
     - 633
     - 347
     - 304
   * - ``clk`` to ``drain_valid``
     - 809
     - 765
     - 431
     - 367
   * - ``clk`` to ``fill_ready``
     - 767
     - 875
     - 429
     - 435
   * - ``fill_data`` hold to ``clk``
     - 176
     - 182
     - 123
     - 105
   * - ``cmd_data`` hold to ``clk``
     - 192
     - 189
     - 126
     - 103
   * - ``drain_ready`` setup to ``clk``
     - 149
     - 251
     - 121
     - 157

Every output arc stays inside the port budgets, which sign-off checks on the
block (worst output setup slack +114.6 ps at SS). If your top was timed with
the base's models, time it again with these: ``fill_ready`` leaves up to
108 ps later at SS, and ``drain_ready`` needs up to 102 ps more setup.

**Power.** The workload takes 28.7 mW at SS against the base's 30.4 mW. The
cells take 11.07 mW against 12.81 mW: the clock tree and gates 1.95 mW
(base 2.65), the flip-flops 3.79 mW (4.21) and the logic with hold and
repair buffers 5.29 mW (5.91), of which leakage is 0.20 mW (0.31). The
macros take the same assumed 17.6 mW, so a supply planned for the base
serves. These are estimates, for the same reason as in the other revisions.

**Scan.** The chains keep their ports and lengths (11 chains, ten of 727 or
726 flops and one of 57), but their order follows the clock tree's leaves,
so the patterns of the base do not apply. The 25 new clock gates take their
test enable from ``scan_en``, as the RTL's gates do, so shift clocks every
register.

Register-file derivative
------------------------

The register-file derivative drops into the base's slot with the base's
outline, core, pins (positions, layers, shapes and order), bump map and M9
pattern (nine straps and nine supply pins per rail, as in the other slot
revisions), the same ports, functions, clocks, modes and port budgets, and
software sees the base exactly. It is built for a part whose memory list
holds the two 1R1W register files and no single-port SRAM. What differs for
you is below.

**Macros.** The four result banks are ``fakeregfile_128x64``, the operand
value banks' macro, used as a single port, in one column in the east band
(x 136.674 um, R0, pins facing west). The operand banks stand where the
base has them.

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Macro
     - Instances
     - Assumed power
   * - ``fakeregfile_128x64``
     - ``groups[0..1].opbuf.value_banks[0..3].sram.macro``,
       ``drain.result_banks[0..3].sram.macro``
     - 1.2 mW each, 19.2 mW for the 16 macros
   * - ``fakeregfile_64x64``
     - ``groups[0..1].opbuf.bitmap_banks[0..1].sram.macro``
     - 1.2 mW each

The macros' assumed power is 19.2 mW against the other slot revisions'
17.6 mW, and sign-off's power on the workload at SS is 32.26 mW against the
base's 30.41 mW (estimates, run 026), so plan the supply for the larger
figure.

**IR.** Sign-off's static IR drop at SS with the supply points at the slot's
pads is 2.57% on VDD and 1.97% on VSS (estimates, run 026), so the block
leaves your grid 0.43 points on VDD and 1.03 points on VSS of the 3% per
rail. The VDD figure is 0.10 points above the base's changed layout (2.47%),
so budget the top's VDD drop for this revision if the slot may hold it.

**Clocks and timing models.** The tree is the revision's own. Insertion at
SS is at most 280.4 ps at the registers and 325.5 ps at the SRAM clock pins
(350 allowed), and every SRAM clock pin, read and write, stays at or under
56.6 ps of slew at TT. The largest entries of the functional models that
moved the most against the base's:

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Derivative, SS
     - Base, FF
     - Derivative, FF
   * - ``clk`` to ``drain_valid``
     - 809
     - 871
     - 431
     - 440
   * - ``clk`` to ``drain_last``
     - 679
     - 755
     - 368
     - 374
   * - ``drain_ready`` setup to ``clk``
     - 149
     - 279
     - 121
     - 150
   * - ``clk`` to ``drain_data``
     - 711
     - 716
     - 347
     - 355

Every output arc stays inside the port budgets, which sign-off checks on the
block. ``drain_ready`` has its worst path into the result banks' read
enables and needs up to 130 ps more setup at SS than in the base, so time
your top again with these models.

**Scan.** The chains keep their ports and lengths, but their order is this
layout's own, so the patterns of the base do not apply.

Building and checking the views
-------------------------------

``make handoff`` writes the views of all seven revisions and checks each.
The base views come from the routed database of the flow. The ECO views need
the ECO's routed database, which ``make eco`` writes, and the 1.2 GHz views
that revision's, which ``make revision_1200`` writes. Stepping B's views
need its final database, which ``make stepping_b`` writes, and the compact
views the compact layout, which ``make revision_compact`` writes. ``make handoff_base``
builds the base alone. Each model is written in a session of its own, because with
several corners loaded the fast model gets the slow clock-to-output. The SDC
is generated from the mode's constraints and the clock arrivals that these
sessions measure, and its first line names the script. The base and ECO
revisions and the check's failing cases took 3.4 minutes on one thread, and
the 1.2 GHz revision's views 1.2 minutes.

The check compares the views with the routed DEF and fails on any fault.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - ``lef-size``
     - The abstract has the die's size.
   * - ``lef-ports``
     - The abstract has every port of the layout, with its direction or
       supply use, and no other.
   * - ``lef-pin-shapes``
     - Every signal pin has the layout's layer and shape.
   * - ``lef-south``
     - No signal pin lies on the south edge.
   * - ``lef-supplies``
     - VDD and VSS each cover every M9 pin shape that the layout's supply
       terminal has, and have no shape on another layer.
   * - ``lef-straps``
     - VDD and VSS each cover every M9 strap that the layout's supply wiring
       has, whether or not the terminal has a pin over it.
   * - ``mxu_func``, ``mxu_shift``
     - The SDC reads with nothing but SDC commands defined, and each of its
       queries matches a port, register pin, library cell or clock.
   * - ``mxu_func_SS`` and the like
     - The model has every port of the layout, with its direction.

``make handoff_check_fails`` runs the check on the base abstract with
``fill_valid`` removed and with ``VSS`` removed, and on the 1.2 GHz abstract
with ``drain_last`` removed and with ``VDD`` removed, and on stepping B's
abstract with ``apb_pslverr`` removed and with ``VSS`` removed, and on the
compact abstract with ``cmd_valid`` removed and with ``VDD`` removed, on
the low-power abstract with ``drain_valid`` removed and with ``VSS``
removed, and on the derivative's abstract with ``drain_data[127]`` removed
and with ``VDD`` removed, and passes only when ``lef-ports`` and
``lef-supplies`` fail. It
also runs the check on a copy of the base's changed layout whose new VSS
strap at 150 um has lost its pin, with an abstract written from that copy,
and passes only when ``lef-supplies`` passes and ``lef-straps`` fails, since
an abstract that follows the terminal alone would leave that strap out.
