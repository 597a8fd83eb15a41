Reading release 1.3: IR margin, clock insertion and wire
========================================================

Run: no layout was built. The flow's IR check (``scripts/report_ir.tcl``), two
new reports (``scripts/trace_clock_tree.tcl`` and
``scripts/report_wire_classes.py``) and scratch sessions of the layout tool
read the released databases of the base (``columns4``) and the compact
revision (``columns4_compact``) of release 1.3 (run 017), on four threads.
Sign-off's figures are those of the release run in ``build/signoff/mxu`` and
``build/signoff/mxu_compact``. The released layouts do not change. SRAM power
and IR drop rest on the kit's typical-only SRAM views and are estimates.

IR drop, flow against sign-off
------------------------------

The IR check needs no setting per revision. It finds the upright M9 straps of
each rail in the database and lays the bump map's rule on the die (50 um per
rail, VSS from the origin and VDD 25 um off), each bump feeding its nearest
strap at three points. On the routed layouts it wrote the 27 VDD and 36 VSS
points of ``signoff/mxu_slot_bumps.toml`` and the 27 and 21 points of
``signoff/mxu_compact.toml``, point for point. It estimates parasitics from
the placement at every stage, so ``4_cts.odb``, ``5_1_grt.odb`` and
``6_final.odb`` read the same to 0.01 points.

.. list-table:: Static IR drop by stage, VDD / VSS (%, estimates)
   :header-rows: 1

   * - Layout
     - Flow, placed
     - Flow, clock tree to final
     - Sign-off ``ir``, routed
     - Gap at placement
     - Gap from the clock tree on
   * - base
     - 2.32 / 1.77
     - 2.18 / 1.82
     - 2.46 / 2.00
     - 0.14 / 0.23
     - 0.28 / 0.18
   * - compact
     - 2.25 / 2.04
     - 2.31 / 2.27
     - 2.69 / 2.38
     - 0.44 / 0.34
     - 0.38 / 0.11

.. list-table:: Routed layouts with sign-off's own power per instance, VDD / VSS (%)
   :header-rows: 1

   * - Layout
     - Flow, own power model
     - Flow's solver, sign-off's powers
     - Sign-off
   * - base
     - 2.18 / 1.82 (36.0 mW)
     - 2.17 / 1.82 (30.4 mW)
     - 2.46 / 2.00 (30.4 mW)
   * - compact
     - 2.31 / 2.27 (36.2 mW)
     - 2.23 / 1.95 (30.4 mW)
     - 2.69 / 2.38 (30.4 mW)

From placement to the clock tree the check gains the cells that are placed
later. In the flow's power model these are 2.4 mW of clock tree buffers in
the base and 2.6 mW in the compact, 0.34 mW of SRAM clock buffers and 0.27 and
0.24 mW of hold buffers, so the cells go from 15.7 mW to 18.4 and 18.6 mW.
Between the placed and the final layout 3,409 cells of the base and 18,018
of the compact also moved. The worst points move with them. The compact's VSS
rose 0.23 points, and the base's VDD fell 0.14 points as its worst point moved
from a clock gate of the weight stream at (16.0, 97.5) um to the pins of
``groups[1].opbuf.bitmap_banks[0]`` at (6.7, 93.4) um.

Sign-off finds its worst points at the same place on both layouts, VDD at
(13.1, 33.8) um and VSS at (27.8, 34.0) and (28.7, 34.0) um. They lie in the
channels of the west band at the top of the lower value banks, at SRAM clock
buffers and hold buffers, which do not exist at placement. At those points
the flow's solver reads about 4 mV less than sign-off whichever powers it is
given, so power is not what differs there::

    compact VDD at hold6015        sign-off 16.9 mV   flow 12.4 mV   flow's solver, sign-off's powers 12.5 mV
    base VDD at sram_clkbuf_12     sign-off 15.5 mV   flow 11.4 mV   flow's solver, sign-off's powers 11.6 mV

The larger part of the gap is therefore the solvers' own, 0.29 and 0.18 points
on the base's grid (as run 012 found) and 0.46 and 0.43 points on the
compact's. The flow's power model reads high (18.6 mW of cells against
sign-off's 12.8 mW, because every register is clocked every cycle), which
hides part of the solvers' gap once the clock tree is in, most of all on the
compact's VSS. At placement the clock tree's share is missing, so the gap is
largest there.

The 0.3 points of run 012 came from the routed base. Read at placement, as
``make ir_place`` does, the flow's figure needs 0.5 points of margin (largest
gap 0.44 points, the compact's VDD), a limit of 2.5% per rail. Read on a
layout with its clock tree it needs 0.4 points (largest gap 0.38), a limit of
2.6%. Both released layouts pass 2.5% at placement, the compact also with the
map moved by 25 um (2.31% and 2.12%). The specification (section The compact
revision, Power grid) now states this rule. ``IR_LIMIT_PERCENT`` (2.7) and its
comment in the Makefile, the ``ir_place`` row of the test guide and review
row R20 still give 0.3 points.

Clock insertion
---------------

``scripts/trace_clock_tree.tcl`` walks the tree of ``clk`` from its port,
one level per buffer, inverter or clock gate, and times it at SS with the
extraction of the routed layout, as the clock report does.

.. list-table:: Clock tree of ``clk`` at SS
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - Tree builder's report: path depth, latency
     - 5 to 6, 247.1 to 264.8 ps
     - 7 to 9, 262.1 to 283.2 ps
   * - Tree builder's report: buffers, leaf buffers, wire
     - 434, 410, 15,510 um
     - 504, 466, 16,303 um
   * - Registers by level
     - 101 at 5, 7,165 at 6
     - 3,389 at 7, 3,845 at 8, 32 at 9
   * - Buffers by size, with the 16 SRAM clock buffers
     - 30 BUFx12, 11 BUFx8, 353 BUFx6f, 56 BUFx4
     - 24 BUFx12, 16 BUFx8, 387 BUFx6f, 93 BUFx4
   * - Clock gates
     - 167
     - 167
   * - Routed tree wire
     - 16,352 um
     - 16,801 um
   * - Insertion at the registers, latest and mean
     - 259.6 ps, 247.9 ps
     - 293.7 ps, 273.6 ps
   * - Latest register path: stages, cell delay, wire delay
     - 6, 224.3 ps, 35.2 ps
     - 7, 260.3 ps, 33.5 ps
   * - Latest register path: net wire, driver to load
     - 473.3 um, 218.6 um
     - 516.1 um, 193.6 um
   * - Fall in latest insertion with the SRAM clock buffers off (estimate)
     - 4.3 ps
     - 9.7 ps

Cells by level, from the report: buffers as BUFx12, x8, x6f and x4, clock
gates, the wire of the nets that they drive, and the registers they clock::

    level  base                                   compact
       1   1/0/0/0       0      81.3 um            1/0/0/0       0      86.9 um
       2   1/0/0/0       0     158.1 um            0/0/1/0       0      56.3 um
       3   4/0/0/0       0     440.4 um            2/0/0/0       0     280.8 um
       4   7/4/12/0      1     713.2 um            1/0/7/0       0     299.2 um
       5   17/7/18/0    44   4,538.2 um   101 reg  4/2/13/4      0     487.7 um
       6   0/0/323/56  122  10,407.2 um 7,165 reg  11/11/28/0    3   1,526.9 um
       7                                           4/2/85/7    145   8,406.9 um 3,389 reg
       8                                           1/1/247/82   19   5,576.7 um 3,845 reg
       9                                           0/0/6/0       0      75.9 um    32 reg

The latest register paths, from the report::

    base, compute.u_wt_stream.mask_bank[1] at 259.6 ps
     0 clk                  port    (55.8, 157.1)                net  13.4 um, 13.5 um to next, wire 5.1 ps
     1 clkbuf_0_clk         BUFx12  (67.4, 154.8)  cell 28.9 ps  net  81.3 um, 81.6 um to next, wire 9.1 ps
     2 clkbuf_1_0__f_clk    BUFx12  (85.2,  90.6)  cell 41.1 ps  net 158.1 um, 46.0 um to next, wire 8.2 ps
     3 clkbuf_2_1__f_clk    BUFx12  (61.7,  68.4)  cell 42.5 ps  net 115.7 um, 47.5 um to next, wire 6.1 ps
     4 clkbuf_4_4_0_clk     BUFx8   (28.5,  82.5)  cell 32.2 ps  net   0.4 um,  0.3 um to next, wire 0.1 ps
     5 clkbuf_5_5__f_clk    BUFx6f  (28.8,  82.8)  cell 31.8 ps  net  89.7 um, 26.3 um to next, wire 5.6 ps
     6 clkbuf_leaf_121_clk  BUFx4   (14.6,  94.6)  cell 47.8 ps  net  14.6 um,  3.5 um to next, wire 1.0 ps

    compact, compute.u_steer.operand_valid[7] at 293.7 ps
     0 clk                  port    (49.1, 138.2)                net   4.1 um,  4.2 um to next, wire  3.5 ps
     1 clkbuf_0_clk         BUFx12  (51.4, 135.9)  cell 28.4 ps  net  86.9 um, 87.1 um to next, wire 10.4 ps
     2 clkbuf_1_0_0_clk     BUFx6f  (79.8,  77.1)  cell 32.4 ps  net  56.3 um, 30.1 um to next, wire  2.7 ps
     3 clkbuf_2_1_0_clk     BUFx12  (81.7,  48.5)  cell 39.2 ps  net 141.1 um, 11.2 um to next, wire  3.9 ps
     4 clkbuf_3_6__f_clk    BUFx12  (71.2,  48.2)  cell 38.0 ps  net  43.5 um, 18.2 um to next, wire  2.7 ps
     5 clkbuf_leaf_2_clk    BUFx6f  (67.0,  34.4)  cell 31.5 ps  net  52.9 um, 32.3 um to next, wire  3.8 ps
     6 clkbuf_leaf_39_clk   BUFx12  (87.8,  46.3)  cell 44.7 ps  net 108.8 um,  4.0 um to next, wire  5.7 ps
     7 clkbuf_leaf_110_clk  BUFx4   (87.5,  42.8)  cell 46.1 ps  net  22.3 um,  6.5 um to next, wire  0.8 ps

The 34.1 ps lie in cell delay. The compact's latest register sits one stage
deeper, which adds 36.0 ps of cell delay, while its wires are 1.7 ps faster
and its path is 25 um shorter from driver to load. Most registers sit two
levels deeper (7 or 8 against 6), and the mean insertion rose by 25.7 ps.

The depth comes from the tree builder, before repair and routing, and it
gives 18.4 ps of the difference at its own latest latency. The builder was
run again in scratch sessions on the released placed databases with the
flow's settings and reproduced both reports exactly. With ``-max_skew`` at
40, 54, 60, 100 or 200 ps it built the same compact tree. Without
``-max_skew`` it built the compact's tree 4 to 6 levels deep with a latency
of 233.0 to 257.8 ps and 501 leaf buffers (the base's 6 to 7 levels, 236.0
to 256.7 ps), with a largest slew at a register of 37.9 ps against 45.3 ps.
In the mode that ``-max_skew`` sets, the builder makes fewer and more loaded
leaves and, on the compact's sinks, more levels above them. Run 016 saw the
same builder move insertion by 14.7 ps on pin spacing alone.

The other 15.7 ps arose after the builder (the compact gained 10.5 ps from
283.2 to 293.7 ps, the base lost 5.2 ps). About 5.4 ps of it are the SRAM
clock feeds. With two SRAMs a feed, ``clknet_leaf_39_clk``, which drives the
last leaf of the latest register, also carries ``sram_clkbuf_0`` at the result
banks and ``sram_clkbuf_14`` 71.5 um to the west. With the 16 SRAM clock
buffers taken off their feeds in a scratch session, the latest insertion fell
by 9.7 ps in the compact and 4.3 ps in the base (placement estimate, the
means by 1.3 and 1.5 ps). The tree's own wire is 2.7% longer and is not a
cause.

Wire length
-----------

``scripts/report_wire_classes.py`` adds up the routed segments of the DEF by
class of net and layer, and its totals equal sign-off's wire figures to the
micron, layer by layer. A net takes the first class that fits: clock, scan
shift (every load through buffers is a scan input), scan enable, scan and
function, a net with a macro pin, a net with a port, and other.

.. list-table:: Routed wire by class of net (um)
   :header-rows: 1

   * - Class
     - Base nets
     - Base wire
     - Compact nets
     - Compact wire
     - Change
   * - clock
     - 628
     - 16,458
     - 697
     - 16,854
     - +396
   * - scan shift
     - 864
     - 1,900
     - 256
     - 1,462
     - -438
   * - scan enable
     - 367
     - 9,366
     - 420
     - 9,576
     - +209
   * - scan and function
     - 7,435
     - 77,341
     - 7,356
     - 76,431
     - -910
   * - macro pins
     - 2,621
     - 49,409
     - 2,598
     - 48,274
     - -1,136
   * - ports
     - 421
     - 3,144
     - 421
     - 3,565
     - +421
   * - other
     - 40,586
     - 189,390
     - 40,860
     - 203,731
     - +14,341
   * - total
     - 52,922
     - 347,008
     - 52,608
     - 359,892
     - +12,884

The router does not detour more. Routed wire over the half-perimeter of each
net's pins is 1.10 for the class other in both layouts, so the extra wire is
in the placement. The other nets' half-perimeter is 185,030 um against
172,132 um on the routed layouts, and already 170,167 against 162,755 um on
the placed ones.

All of the growth is in the class other, on M5 to M7 (M5 +2,806, M6 +3,753
and M7 +7,236 um over all classes, M2 to M4 -911 um), and in its long nets.
The compact has 550 other nets of 50 to 100 um against 266 (35,686 against
17,659 um), 482 of them running mostly north to south, while its other nets
below 50 um carry 3,902 um less. 112 more of the long nets lie wholly in the
west band (130 against 18, 8,668 against 1,020 um), where the channel limit of
20% kept the logic out of the channels (2,482 cells against 4,977 in run
016's band readings), so its nets to the banks run along them. 144 more lie
wholly outside the band (336 against 192, 22,261 against 13,051 um), 219 of
them (126 in the base) between the band and the result banks, where the logic
has 52 um of width against 71 um, over 134 um of height against 153 um.

By origin, the 38,332 nets whose pins are the same in both layouts differ by
527 um in all. In the class other, the nets of timing repair's cells carry
10,586 um more (among them 325 cells named ``remap`` that only the compact's
repair made) and the nets of hold buffers 4,373 um more. Scan shift is
shorter because the compact orders its chains along the clock leaves (220
scan-shift hold buffers against 816), and the macro nets because the die is
smaller.

Commands
--------

``LAYOUT_SCRIPT`` and ``SLOW_LIBS`` are those of ``tools/flow.mk``, with four
threads::

    env LIB_FILES="$SLOW_LIBS" LAYOUT_DB=build/flow/results/asap7/mxu/VARIANT/STAGE.odb \
        MODE_SDC=constraints/func.sdc REPORT_DIR=DIR IR_LIMIT_PERCENT=2.7 \
        $LAYOUT_SCRIPT scripts/report_ir.tcl
    env LIB_FILES="$SLOW_LIBS" LAYOUT_DB=build/flow/results/asap7/mxu/VARIANT/6_final.odb \
        MODE_SDC=constraints/func.sdc CLOCK_PORT=clk $LAYOUT_SCRIPT scripts/trace_clock_tree.tcl
    env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 python3 scripts/report_wire_classes.py \
        build/flow/results/asap7/mxu/VARIANT/6_final.def

``VARIANT`` was ``columns4`` and ``columns4_compact``, and ``STAGE`` was
``3_place``, ``4_cts``, ``5_1_grt`` and ``6_final``. Both new reports stop on
a bad input::

    CLOCK_PORT=clock ... scripts/trace_clock_tree.tcl
    TRACE FAILED: no port clock with a net                                    (exit 1)
    report_wire_classes.py on a copy of the DEF with one BUFx12_ASAP7_75t_L renamed
    WIRE FAILED: clkbuf_0__008478_ is a BUFx12_ASAP7_75t_Q, which no LEF defines  (exit 1)
    report_wire_classes.py build/flow/results/asap7/mxu/columns4_compact/3_place.def
    WIRE FAILED: no net is routed                                             (exit 1)

The per-instance powers, the half-perimeters, the SRAM feed test, the
readings with sign-off's powers and the tree builder's reruns came from
scratch sessions that wrote nothing into ``build``.

Not checked
-----------

Why the two solvers differ most in the west band's channels was not traced.
The margins rest on two layouts, and at placement 0.5 points covers the
largest gap by 0.06 points. No placement or tree was built again. The tree
without ``-max_skew`` was built in memory only, so its insertion after repair
and routing, its hold buffers and the spread of the port registers around
their mean, which ``-max_skew`` is set to bound, are unknown. The wire's
causes are read from the released layouts and were not confirmed by a
placement at another channel limit. Of the 15.7 ps that arose after the
builder, about 10 ps were not split among repair, legalization and routing.
The clock report counts the SRAMs' read clock pins only. The write clock pin
of ``groups[1].opbuf.value_banks[2]`` arrives at 328.0 ps, 0.7 ps after the
reported 327.3 ps and within the 350 ps limit.
