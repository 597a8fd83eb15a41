The compact revision: layout attempts
=====================================

Run: ``make REVISION=compact finish`` at five settings, from the base's
synthesized netlist (RTL frozen at a1a36f0), then ``make REVISION=compact
compact_scripts`` and ``signoff run signoff/mxu_compact.toml`` on the last.
Attempt 4 is the layout of commit 93d8b9a and attempt 5 that of 6b36f8d, both
built on eight threads. Attempts 1 to 3 were rebuilt for this record in side
folders on four threads with the settings named below; attempt 1 gave the
same figures there as on eight. Each attempt takes about two minutes from the netlist to GDS. SRAM
timing, power and IR drop rest on the kit's typical-only SRAM views and are
estimates.

Outline and grid
----------------

The floorplan script solved the core at 65% as planned: 133.92 um (496 rows),
die 138.24 um square, 19,110 um2. The floorplan check read a starting
utilization of 65.1% (cells 6,914.4, taps 131.6, macros 4,628.1 um2 over
17,934.6 um2).

The grid was set before placement. With the base's M9 mesh (pairs every
21.6 um) the compact bump map would feed VSS only from the straps nearest its
nine bumps. The compact grid instead puts a pair under every 25 um bump
column, VSS 3.0 um and VDD 5.6 um east of it, so every pad lies over a strap
of its rail, also with the map moved by half a pitch. The flow's IR check on
the placed layout (``make REVISION=compact ir_place``, limit 2.7%, which
keeps 0.3 points for the flow's gap to sign-off) gave:

.. list-table:: Static IR drop, placed layout of attempt 5 and sign-off (estimates)
   :header-rows: 1

   * - Bump map
     - VDD
     - VSS
   * - As planned, flow at placement
     - 2.25%
     - 2.04%
   * - Moved 25 um in x and y, flow at placement
     - 2.31%
     - 2.12%
   * - As planned, sign-off ``ir`` on the routed layout
     - 2.69% (16.9 mV at ``hold6015``, (13.1, 33.8) um)
     - 2.38% (15.0 mV at ``sram_clkbuf_14``, (28.7, 34.0) um)

The first grid, with a VDD strap at an offset that pdngen refused for a
single net, had one VDD strap on M9 and read 6.14% at placement, which the
check failed as it must.

Attempts
--------

.. list-table:: Global route and hold buffers by attempt (flow figures)
   :header-rows: 1

   * - Attempt
     - Change
     - Edges over capacity, first route / after repair
     - Hold buffers (scan shift, register to macro, other)
     - Setup WNS SS / hold WNS FF (ps)
   * - 1
     - base settings at 65%
     - 82 / 47
     - 2,468 (920, 634, 914)
     - +21.4 / +9.9
   * - 2
     - channels at most 30%, chains along the leaves
     - 17 / 4
     - 2,083 (179, 940, 964)
     - +19.4 / +9.8
   * - 3
     - channels at most 20%
     - 15 / 4
     - 2,272 (211, 927, 1,134)
     - +14.5 / +9.9
   * - 4
     - two SRAMs per clock feed
     - 18 / 1
     - 2,230 (216, 870, 1,144)
     - +18.8 / +10.3
   * - 5
     - pins at least two tracks apart
     - 10 / 2
     - 2,220 (220, 929, 1,071)
     - +16.5 / +10.3
   * - base (release 1.2)
     - 
     - 8 / 4
     - 2,697 (816, 865, 1,016)
     - +27.5 / +9.4 (sign-off)

Setup and hold come from ``scripts/report_worst_paths.tcl`` on each routed
database with the flow's extraction. The worst 20 setup ends lay in the
multiply and accumulate classes in attempts 1 to 3 and in the scheduler pick
loop and accumulate in attempt 4 and in accumulate and multiply in attempt 5,
none below +14 ps. Placement pictures: ``runs/images/016-attempt-1.png`` to
``-3.png`` (attempt 4 places as attempt 3) and ``doc/images/layout_compact.png``
for the routed attempt 5.

Attempt 1 kept every setting of the base. Global routing listed 82 edges
over capacity and left 47 after repair, 76 of the first on M6, each one
track over, at the east pin faces of the inner operand columns (x = 41.0 and
33.1 um, y 40 to 58 um). The traced nets were fill write data from the AO32x2
muxes in the westmost channel to both groups' value banks (one net reaches a
weight and an activation bank, so it crosses two columns), and the
activation stream's bank-select logic placed in the channels. The placer had
filled the channels between the columns to 32 to 43% of their area (base 24
to 25%), and a global route of the placement alone already gave 37 edges
against the base's 2. The next attempt therefore held general logic out of the channels.

Attempt 2 put a soft partial blockage over each channel during global
placement (at most 30% of it) and took it off before detailed placement,
because OpenROAD cannot read a DEF with a soft partial blockage. It also
ordered each scan chain along the clock tree's leaves once the tree was
built. Every scan-shift hold buffer of the base sat between chain neighbours
on different leaf nets, and neighbours on one leaf went from 3,041 of 7,314
pairs to 6,340. Scan-shift hold buffers fell from 920 to 179 and the route
from 47 to 4 edges after repair, the base's count.

Attempt 3 lowered the channel limit to 20%, because a global route of the
placement fell from 37 edges with no limit to 20 at 50% and 9 at 30%. After
the tree and repair it gave the same 4 edges and 189 more hold buffers, most
of them in the register class (340 against 83). The four edges lay at the
east pin faces of two activation banks, ``value_banks[2]`` and
``bitmap_banks[0]``, where the register-to-macro and logic-to-macro hold
buffers stand.

Attempt 4 went after those buffers by the SRAM clock feed, and let two SRAMs
share one feed. With one a feed, the weight columns' SRAMs took feeds 46 to
93 um away, since the leaf buffers near them were already taken, and the
operand SRAMs were clocked 10 to 21 ps after their registers at FF. With two a feed the farthest was 78 um, register-to-macro hold
buffers fell from 927 to 870, register skew at SS from 33.3 to 29.7 ps, and
the route left one edge after repair.

Attempt 5 kept attempt 4's settings and spaced the pins at least two tracks
(0.096 um) apart. Attempt 4 had placed them on the next free track, so
neighbours stood 0.048 um apart, half the base's closest spacing, which a
router at the top would have to reach. The layout changed throughout: 10
edges before repair and 2 after, 2,220 hold buffers, insertion at SS 293.7 ps
(279.0 in attempt 4) and register skew 31.8 ps. This is the released
layout.

Ideas judged at placement or global route and not taken:

* Columns interleaved by group (weight, activation, weight, activation), so
  that each shared write-data net crosses one column: 50 edges on the placed
  layout against 37, because the activation read data then crosses two.
* Placement density 0.66 instead of 0.70: 46 edges against 37.
* Channel limit at 50%: 20 edges against 9 at 30%.
* SRAM feeds one level higher in the tree, three a feed: 1,910 hold buffers
  (516 register to macro) and 4 edges, but register skew rose from 29.7 to
  43.8 ps at SS and feeds ran up to 121 um. One a feed ran out of free feeds.

The remaining edges
-------------------

``scripts/trace_overflow.tcl`` on the congestion report after repair places
attempt 5's two edges, each one track over. The first is on M6, 0.79 um from
the east pin face of ``groups[0].opbuf.value_banks[2]`` at (56.4, 9.7) um,
with seven nets: that bank's neighbour's read data, bank-select AO221 and
AO32 nets of both groups. The second is vertical at (64.4, 55.3) um, just east
of the band, with 28 nets of the activation stream: staged activations fanned
out to the steering logic by inverters of 9 to 12 pins, the array's first
known risk. Detailed routing ended with 0 violations. Attempt 4's one edge lay
at the same pin face, (56.4, 17.1) um, with fill write data and bank-select
nets.

Band readings
-------------

``scripts/report_band.py`` on the routed DEFs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.2)
     - Compact, attempt 5
   * - Cells in the three channels (hold buffers)
     - 1,734 (532), 1,925 (438), 1,318 (58)
     - 847 (265), 1,049 (301), 586 (24)
   * - Channel fill
     - 32%, 30%, 26%
     - 12%, 13%, 9%
   * - Nets that cross each column on M6, west to east
     - 103, 346, 393, 444
     - 58, 352, 371, 380

A column is 105.3 um tall and carries about 1,400 M6 tracks clear of the
grid's straps, so the busiest column uses about a third of them. The edges
come from where the crossings meet the pin faces, not from their number.

Sign-off
--------

``signoff run signoff/mxu_compact.toml`` on attempt 5 passed every check but
``record``, which needs the release run's ``--record``::

    PASS  slack        39 of 39 items passed, 191 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mxu_compact (not signed off): 28 passed; failed: record
    setup_slack_func_SS_ns=0.021206 hold_slack_func_FF_ns=0.010093
    power_mw=30.447 ir_drop_pct=2.6863 wire_length_um=359892 drc_violations=0

Setup is +21.2 ps in ``func`` and +304.0 ps in ``shift`` at SS, hold +10.1 ps
at FF and +27.2 ps at SS in both modes, and the port registers lie within
6.8 ps of their mean arrival at SS. Attempt 4 read +26.0 ps of setup and
+6.2 ps of hold in ``shift`` at FF, from ``scan_in[8]`` to the first flop of
its chain. The project's scripts passed on attempt 5, each with its failing
case: scan shift through all 11 chains, the four-state check, the
equivalence proof of the routed netlist, insertion and skew at SS, TT and FF
(293.7, 215.5 and 171.1 ps at the registers, 327.3, 239.3 and 189.9 ps at the
SRAM clock pins, skew 31.8, 22.6 and 19.2 ps), starting (65.1%) and routed
(68.0%) utilization with SLVT 3.8%, the floorplan, pin, layer and bump
checks, the hold-buffer report, the IR check and the view check.

Not checked
-----------

The grid was chosen before placement, but the flow's IR check needs placed
cells, so it was first read on the placed layout, not on the floorplan. The
shifted bump map was read with the flow's IR check only, on the placed
layout. The channel limit, the feed sharing and the strap offsets were not
swept beyond the values above. The DRC deck ran on 40 of 196 windows, and 14
stock-block rules are not judged.
