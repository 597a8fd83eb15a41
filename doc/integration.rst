Lavender-MXU integration
========================

Lavender-MXU is a hard block of 157.14 x 157.14 um in the ASAP7 kit, with
16 SRAM macros inside, two clocks (``clk`` and ``pclk``) and its supplies on
an M9 mesh. It ships in five revisions with the same ports, pins, outline,
macro placement, bump map and M9 power pattern, so each
drops into the same slot of the array. A sixth, the register-file derivative,
drops into the same slot with the same pins, bumps and M9 pattern, and builds
its result banks from the register file (see `Register-file derivative`_).
A seventh, compact revision has the
base's function and ports in a
137.7 um square for a smaller die, with pins, bump map and grid of its own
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
     - a layout of its own from the RTL in the slot's outline (run 028)
   * - ECO
     - 1.1 GHz (0.909 ns)
     - build/flow/handoff/eco/
     - the timing ECO of the base's layout (run 028)
   * - 1.2 GHz
     - 1.2 GHz (0.833 ns)
     - build/flow/handoff/1200/
     - a layout of its own in the base's outline and pins (run 028)
   * - 1.2 GHz, stepping B
     - 1.2 GHz (0.833 ns)
     - build/flow/handoff/1200b/
     - a functional ECO of that 1.2 GHz layout (run 028)
   * - Compact
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/compact/
     - a layout of its own at 65% starting utilization (run 028)
   * - Low-power
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/lowpower/
     - a layout of its own in the base's slot (run 028)
   * - Register-file derivative
     - 1.067 GHz (0.937 ns)
     - build/flow/handoff/regfile/
     - a layout of its own in the base's slot, with register-file result
       banks (run 028)

``make handoff`` builds the views. Those of release 1.7.1 (commit 17b6b1a)
come from run 029, which lays out each revision from its RTL, byte for byte
as run 028 did for release 1.7, and signs off all seven with SIGNOFF PASS.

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
Pins) gives the span that each group takes. The pins follow the base's placement,
so their positions since release 1.7 differ from those of earlier releases
along every edge: take the new abstracts.

.. list-table:: Pins by edge and layer (base revision, as counted by the view check of run 028)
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
     - 9 straps each

Power
-----

You connect VDD and VSS on M9, where the abstract has their only pins. Every
revision in the slot (base, ECO, 1.2 GHz, stepping B, low-power and the
register-file derivative) presents one M9 power pattern, pins included: each rail has nine
straps of 1.6 um across the full height and a supply pin over each. Seven
pairs follow the mesh's pitch of 21.6 um, and one pair more stands under each
of the two bump columns that the mesh misses. Below M9 the block's own grid
takes the supplies down to the cell rails (specification, section Power
grid).

.. list-table:: M9 supply straps and pins (x of the strap edges, um), every slot revision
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
   :alt: M8 and M9 supply straps of the slot revisions

The picture shows the M8 and M9 straps that every slot revision shares
(drawn by ``make grid_image`` at commit 6fcd3b4, whose base carried the same
M8 and M9 shapes). The top needs no wire above M9: each pad of the slot's
map lies over a strap of its own rail. The top's own
M9, if any, must keep clear of all nine straps of each rail, which the
abstract now shows as pins.

The specification allows a static drop of 3% of each rail at SS. The block
was signed off with bumps on a 50 um pitch for each rail. VSS bumps lie on the
50 um grid from the tile's origin and are shared with the neighbours at the
edges, and VDD bumps are offset by 25 um in x and y. Each bump is a 16 um pad
that feeds the strap of its rail under it at three points 8 um apart.
``make check_bumps`` recomputes the supply points from the routed layout and
the bump map. With these
bumps the block itself takes the share below, and whatever lies above the
straps (bumps, package and the top's own grid) must fit in the rest. If your
bumps differ, run the IR check again with their positions.

.. list-table:: Static IR drop at SS, 0.63 V, on the workload, with the supply points at the pads (estimates)
   :header-rows: 1

   * - Revision
     - Rail
     - Taken by the block
     - Left to the top of the 3%
     - Source
   * - Base, 0.937 ns
     - VDD
     - 2.60% (16.4 mV)
     - 0.40% (2.5 mV)
     - run 028
   * - Base, 0.937 ns
     - VSS
     - 1.93% (12.2 mV)
     - 1.07% (6.7 mV)
     - run 028
   * - ECO, 0.909 ns
     - VDD
     - 2.64% (16.6 mV)
     - 0.36% (2.3 mV)
     - run 028
   * - ECO, 0.909 ns
     - VSS
     - 1.96% (12.3 mV)
     - 1.04% (6.6 mV)
     - run 028
   * - 1.2 GHz, 0.833 ns
     - VDD
     - 2.69% (17.0 mV)
     - 0.31% (1.9 mV)
     - run 028
   * - 1.2 GHz, 0.833 ns
     - VSS
     - 2.04% (12.9 mV)
     - 0.96% (6.0 mV)
     - run 028
   * - Stepping B, 0.833 ns
     - VDD
     - 2.69% (17.0 mV)
     - 0.31% (1.9 mV)
     - run 028
   * - Stepping B, 0.833 ns
     - VSS
     - 2.04% (12.9 mV)
     - 0.96% (6.0 mV)
     - run 028
   * - Low-power, 0.937 ns
     - VDD
     - 2.42% (15.3 mV)
     - 0.58% (3.6 mV)
     - run 028
   * - Low-power, 0.937 ns
     - VSS
     - 2.05% (12.9 mV)
     - 0.95% (6.0 mV)
     - run 028

Every figure is an estimate, because the SRAM macros' views carry only
placeholder power and sign-off assumed 17.6 mW for the 16 macros.

The workload takes 30.3 mW at SS in the base, 30.9 mW in the ECO revision and
32.6 mW in the 1.2 GHz revision (run 028). In the 1.2 GHz revision the cells
take 15.0 mW (0.61 mW of it leakage, from its 10.8% SLVT and 21.4% LVT cells)
and the macros the same assumed 17.6 mW. If the macros' own power rises with
the clock, as their dynamic part would, they take about 19.8 mW at 1.2 GHz and
the VDD drop rises to about 2.9%, scaled from run 028's 2.69%. That figure is
an open estimate, because the kit has no power model for the SRAMs.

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
     - 267.8 (248.7)
     - 29.1
     - 261.3 to 308.7
     - 85.0
     - run 028
   * - Base
     - TT
     - 197.2 (184.5)
     - 20.2
     - 190.0 to 226.5
     - 62.5
     - run 028
   * - Base
     - FF
     - 157.5 (148.1)
     - 17.3
     - 149.7 to 180.3
     - 50.2
     - run 028
   * - ECO
     - SS, TT, FF
     - as the base at each corner
     - as the base
     - as the base
     - as the base
     - run 028
   * - 1.2 GHz
     - SS
     - 272.5 (251.2)
     - 32.3
     - 262.0 to 295.1
     - 85.1
     - run 028
   * - 1.2 GHz
     - TT
     - 197.4 (182.8)
     - 21.8
     - 188.6 to 214.8
     - 62.6
     - run 028
   * - 1.2 GHz
     - FF
     - 156.0 (144.5)
     - 17.5
     - 147.7 to 170.2
     - 50.3
     - run 028

Every row was measured by ``make clock_report`` (``scripts/report_clock.tcl``
with the slow, typical and fast libraries) on the routed layouts of run 028.
The ECO changes no clock cell, clock wire or sink, and ``make
eco_clock_report`` reads the base's figures on its layout to the tenth of a
picosecond at SS and FF. At TT, where that target does not report, the arrivals
that ``make handoff`` measures on the ECO's layout are the base's.
The 1.2 GHz revision's tree is its own. At SS its latest register is 4.7 ps
later than the base's and its latest SRAM clock pin 13.6 ps earlier, so
balance your tree to the revision that you place.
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

.. list-table:: Reference arrival (ps, midway between early and late, run 028)
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS
     - TT
     - FF
   * - Base, ``clk``
     - ``compute.u_wt_stream.g_mask_bank[0].bank_end[0]$_DFF_P_/CLK``
     - 230.4
     - 171.1
     - 137.3
   * - Base, ``pclk``
     - ``apb.read_data[18]$_DFF_P_/CLK``
     - 77.4
     - 56.9
     - 45.6
   * - ECO, both
     - the same pins
     - as the base
     - as the base
     - as the base
   * - 1.2 GHz, ``clk``
     - ``compute.u_steer.g_lane[7].g_column[2].act_held[4]$_DFF_P_/CLK``
     - 233.2
     - 170.1
     - 134.8
   * - 1.2 GHz, ``pclk``
     - ``apb.read_data[21]$_DFF_P_/CLK``
     - 77.1
     - 56.7
     - 45.5

Both modes' SDCs of a revision name the same reference pins. Stepping B's
SDCs keep the 1.2 GHz revision's pins and arrivals to within 0.1 ps.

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

.. list-table:: Scan chains of every revision, as stitched in run 028
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Inverted at ``scan_out``
   * - 0 to 4
     - ``clk``
     - 727
     - yes
   * - 5 to 9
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
sees, made on its routed database. In run 028 the change adds 11 cells in free
sites and removes the tie cell that held ``apb_prdata[24]`` low
(specification, section Stepping B). Every other cell keeps its place, and the
clock tree and its arrivals are those of the 1.2 GHz revision. For the top,
three things differ:

* Opcode 00 is NOP, a fence that waits for earlier results and returns a
  credit, instead of an unknown command. Opcode 11 is still unknown.
* An APB access at offsets 0x18 to 0xFC completes with ``apb_pslverr`` after
  one wait state and has no effect. ``apb_prdata`` is not defined then.
* ``CONFIG`` bits 31:24 read 1, so software can tell stepping B from the
  released parts, which read 0. ``apb_prdata[24]`` is now driven by logic
  and has a clock-to-output arc from ``pclk``, where the released models have
  none.

The ``clk`` side of the timing models is unchanged within 0.1 ps. On the
``pclk`` side the new decode lengthens the APB inputs' setup, and bit 24 gains
its arc. The figures below are the largest entries of each table, from the
views of run 028:

.. list-table:: Timing model arcs that differ (ps)
   :header-rows: 1

   * - Arc
     - 1.2 GHz, SS
     - Stepping B, SS
     - 1.2 GHz, FF
     - Stepping B, FF
   * - ``apb_paddr[7:3]`` setup to ``pclk``
     - 110 to 113
     - 286 to 339
     - 61 to 62
     - 149 to 173
   * - ``apb_psel``, ``apb_penable`` setup to ``pclk``
     - 276 to 278
     - 300 to 302
     - 129 to 130
     - 141 to 142
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable`` hold to ``pclk``
     - 39 to 67
     - 36 to 67
     - 30 to 46
     - 28 to 46
   * - ``pclk`` to ``apb_prdata[24]``
     - none (tied low)
     - 690
     - none
     - 327

Each of these is far inside the APB budgets of 5 ns for inputs and outputs.
The workload takes 32.6 mW at SS, 0.00 mW from the 1.2 GHz revision, and the
static drop is 2.69% on VDD and 2.04% on VSS (run 028). Both are estimates,
for the same reason as in the other revisions.

Compact revision
----------------

The compact revision is the base's netlist laid out again in a 137.7 um
square (18,961 um2, 23.2% less than the base's 24,693 um2) for the next
part's smaller die. Its ports, functions, clocks, modes and port budgets are
the base's, and software sees the base exactly. It does not fit the base's
slot: the outline, the pin positions, the bump map and the grid differ, so
the top places it in a slot of its own.

**Outline.** The die is 137.7 x 137.7 um with the core 2.16 um inside each
edge. The operand banks stand in the same four columns at the same offsets
from the south-west corner of the core, and the result banks along the east
edge.

**Pins.** Each edge keeps the base's ports in the base's order, on the same
layers and with the same shapes, at the base's positions scaled by 0.8763
(within 0.4 um) and at least 0.096 um apart. The south edge has no pin.

.. list-table:: Pin spans (um from the die's corner, abstracts of run 028)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Base
     - Compact
   * - West
     - M4
     - 142
     - 38.0 to 154.9
     - 33.3 to 135.7
   * - East
     - M4
     - 131
     - 72.5 to 154.2
     - 63.5 to 135.1
   * - North
     - M5
     - 171
     - 0.8 to 156.3
     - 0.7 to 137.1

**Bumps and grid.** The bump map keeps its rule: each rail on a 50 um pitch
from the tile's origin, VSS at 0, 50 and 100 um in x and y, VDD at 25, 75 and
125 um. On this die VSS has 9 bumps (none east or north of 100 um) and VDD 9.
Under every 25 um bump column lies a pair of 1.6 um M9 straps, VSS 3.0 um and
VDD 5.6 um east of the column, so each 16 um pad lies over a strap of its
rail, also when abutted tiles see the map at another offset. The abstract
gives VDD and VSS six M9 straps each. Sign-off reads a static drop of 2.71% on
VDD and 2.36% on VSS at SS (run 028). The flow's check of run 028's placed
layout reads 2.34% on VDD and 2.50% on VSS with the map moved by 25 um in x
and y. Both are estimates.

**Clocks and timing models.** The tree is the compact layout's own.
Insertion at SS is at most 255.3 ps at the registers and 299.2 ps at the SRAM
clock pins (350 allowed), and the ``clk`` reference register of the SDC
(``compute.u_act_stream.g_mask_bank[0].bank_mask[6]$_DFF_P_/CLK``) arrives
at 220.3 ps at SS against 230.4 ps in the base, so the models'
clock-to-output arcs are shorter and the input hold arcs smaller, while the
``drain_ready`` setup grows. The largest entries of each table of the
functional models (run 028):

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Compact, SS
     - Base, FF
     - Compact, FF
   * - ``clk`` to ``drain_data``
     - 732
     - 691
     - 360
     - 340
   * - ``clk`` to ``drain_valid``
     - 864
     - 825
     - 536
     - 448
   * - ``clk`` to ``fill_ready``
     - 773
     - 754
     - 439
     - 418
   * - ``fill_data`` hold to ``clk``
     - 201
     - 182
     - 134
     - 118
   * - ``cmd_data`` hold to ``clk``
     - 201
     - 182
     - 132
     - 114
   * - ``drain_ready`` setup to ``clk``
     - 211
     - 282
     - 134
     - 152

Every output arc stays inside the port budgets, which sign-off checks on the
block (worst output setup slack +136.9 ps at SS, run 028). On the ``pclk``
side the APB arcs move by at most 23 ps, and ``scan_out[10]`` leaves up to 46
ps later at SS.

**Power.** The workload takes 30.6 mW at SS (run 028), of which 17.6 mW is the
assumed macro power, against the base's 30.3 mW. This is an estimate for the
same reason as in the other revisions.

Low-power revision
------------------

The low-power revision drops into the base's slot unchanged. Its outline,
core, pins (positions, layers, shapes and order), macro placement, bump map,
ports, functions, clocks, modes and port budgets are the base's, and software
sees the base exactly. Its netlist is its own: 25 more clock gates, on
register enables that synthesis found, and a clock tree, placement and
sizing made for power. What differs for you is below.

**Grid.** The abstract gives VDD and VSS nine M9 straps each, seven on the
mesh's pitch and one pair more under each of two bump columns: VSS at 121.6 to
123.2 um with VDD at 124.2 to 125.8 um, and VSS at 149.2 to 150.8 um with VDD
at 151.8 to 153.4 um. Every bump of the slot's map lies over a strap of its
own rail. The other slot revisions carry the same pairs and pins (see
`Power`_). Sign-off reads a static drop of 2.42% on VDD and 2.05% on VSS at SS
(run 028), against the base's 2.60% and 1.93% with the same supply points.
Both are estimates.

**Clocks and timing models.** The tree is the revision's own. Insertion at
SS is at most 281.5 ps at the registers and 313.3 ps at the SRAM clock pins
(350 allowed), and the ``clk`` reference register of the SDC
(``compute.u_array.g_lane[4].g_column[1].u_pe.active[20]$_SDFF_PP0_/CLK``)
arrives at 241.3 ps at SS, 171.8 ps at TT and 133.6 ps at FF, against 230.4,
171.1 and 137.3 ps in the base. The ``pclk`` tree is longer than the base's.
Its reference (``apb.request_address[1]$_DFF_P_/CLK``) arrives at 109.9,
79.1 and 61.9 ps against the base's 77.4, 56.9 and 45.6 ps, and its latest
register at 121.4 ps at SS against 85.0 ps. The largest entries of each
table of the functional models, rise and fall together (run 028):

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Low-power, SS
     - Base, FF
     - Low-power, FF
   * - ``clk`` to ``drain_data``
     - 732
     - 629
     - 360
     - 302
   * - ``clk`` to ``drain_valid``
     - 864
     - 811
     - 536
     - 427
   * - ``clk`` to ``fill_ready``
     - 773
     - 706
     - 439
     - 370
   * - ``fill_data`` hold to ``clk``
     - 201
     - 150
     - 134
     - 97
   * - ``cmd_data`` hold to ``clk``
     - 201
     - 164
     - 132
     - 101
   * - ``drain_ready`` setup to ``clk``
     - 211
     - 253
     - 134
     - 157

Every output arc stays inside the port budgets, which sign-off checks on the
block (worst output setup slack +112.9 ps at SS, run 028). If your top was
timed with the base's models, time it again with these. Every output leaves
earlier than in the base, but ``drain_ready`` needs up to 42 ps more setup at
SS and 23 ps more at FF.

**Power.** The workload takes 28.8 mW at SS (run 028). The cells take 11.19
mW: the clock tree and gates 2.11 mW, the flip-flops 3.81 mW and the logic
with hold and repair buffers 5.22 mW, of which leakage is 0.21 mW. The base
takes 30.3 mW, of which the cells 12.74 mW: the clock tree and gates 2.58 mW,
the flip-flops 4.24 mW and the logic 5.87 mW, with 0.31 mW of leakage. The
macros take the same assumed 17.6 mW. These are estimates, for the same reason
as in the other revisions.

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

The macros' assumed power is 19.2 mW against the other slot revisions' 17.6
mW, and sign-off's power on the workload at SS is 31.98 mW (estimate, run
028), against the base's 30.3 mW, so plan the supply for the larger figure.

**IR.** Sign-off's static IR drop at SS with the supply points at the slot's
pads is 2.58% on VDD and 1.92% on VSS (estimates, run 028), so the block
leaves your grid 0.42 points on VDD and 1.08 points on VSS of the 3% per rail.
The base's VDD figure is 2.60%. Budget the top's VDD drop for the larger of
the two if the slot may hold this revision.

**Clocks and timing models.** The tree is the revision's own. Insertion at
SS is at most 269.9 ps at the registers and 300.0 ps at the SRAM clock pins
(350 allowed), and every SRAM clock pin, read and write, stays at or under
56.6 ps of slew at TT. The ``clk`` reference register of the SDC
(``compute.u_array.g_lane[0].g_column[2].u_pe.shadow[15]$_SDFF_PP0_/CLK``)
arrives at 228.6, 170.2 and 137.0 ps at SS, TT and FF, and the ``pclk``
reference (``apb.read_data[11]$_DFF_P_/CLK``) at 78.5, 57.8 and 46.4 ps. The
largest entries of the functional models that moved the most against the
base's (run 028):

.. list-table:: Timing model arcs (ps, largest table entry)
   :header-rows: 1

   * - Arc
     - Base, SS
     - Derivative, SS
     - Base, FF
     - Derivative, FF
   * - ``clk`` to ``fill_ready``
     - 773
     - 880
     - 439
     - 466
   * - ``clk`` to ``cmd_credit``
     - 781
     - 872
     - 421
     - 449
   * - ``drain_ready`` setup to ``clk``
     - 211
     - 292
     - 134
     - 162
   * - ``cmd_valid`` setup to ``clk``
     - 122
     - 174
     - 69
     - 88
   * - ``clk`` to ``drain_valid``
     - 864
     - 905
     - 536
     - 459

Every output arc stays inside the port budgets, which sign-off checks on the
block (worst output setup slack +89.5 ps at SS, run 028). ``fill_ready`` and
``cmd_credit`` leave up to 107 and 91 ps later at SS than in the base, and
``drain_ready`` needs up to 81 ps more setup, so time your top again with
these models.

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
sessions measure, and its first line names the script. In run 028, on eight
threads, the views of the seven revisions took 7.4 minutes (54 to 86 s each)
and the check's failing cases 1.6 minutes.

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
also runs the check on a copy of the base's layout whose VSS strap at
150 um has lost its pin, with an abstract written from that copy,
and passes only when ``lef-supplies`` passes and ``lef-straps`` fails, since
an abstract that follows the terminal alone would leave that strap out.
