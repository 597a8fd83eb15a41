Lavender-MXU netlist checks
===========================

Lavender-MXU is built as one flat block with full scan. Its flip-flops are
scan flops with an inverting output only (``QN``), so a chain inverts once
for every flop in it. Chains 0 to 9 run on ``clk`` and chain 10 on ``pclk``.
Sign-off judges the netlists against the RTL and the testbench, and three
checks of the project cover what it leaves out. Each is a make target that
prints its progress and ends with a ``PASS`` or ``FAIL`` line, and fails
whenever it cannot run (a missing file or tool, a time-out or output that it
cannot read). Output goes to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Target
     - Design
     - Run time
     - Passes when
   * - ``equivalence``
     - Placed netlist, or the netlist that ``EQUIVALENCE_NETLIST`` names
     - 35 s
     - The equivalence check proves it equal to the RTL in functional mode.
   * - ``xcheck``
     - RTL and synthesized netlist (``XCHECK_NETLIST``)
     - 2 s
     - No control output is unknown after both resets.
   * - ``scan``
     - Placed netlist, or ``SCAN_NETLIST``
     - 7 s
     - Every chain traces from ``scan_in`` to ``scan_out`` and shifts a
       pattern with the traced length and inversion.

The checks read the flow's results but never start the flow, so run
``make synth floorplan place`` first. A netlist of a layout stage is written
from the stage's DEF into ``build/checks/netlist/`` (``3_place.v`` from
``3_place.def``) whenever the DEF is newer.

Equivalence
-----------

``make equivalence`` compares the netlist with the RTL at ``COLUMNS`` = 4.
The reference is elaborated from the RTL with the SRAM macros and the clock
gate cell kept as library cells, and the macros are compared at their pins.
Both sides lose ``scan_out``, and ``scan_en`` and ``test_mode`` are held at 0,
so the check covers the functional mode alone. ``clk`` and ``pclk`` are both
listed as clocks. Registers need not pair one to one, because synthesis and
placement may merge or duplicate them. The run has a budget of 1,800 s
(``EQUIVALENCE_BUDGET_S``) on 4 threads. Only a proof passes. A difference, a
run without an answer and a run over the budget all fail.

The proof is guided by the intermediate netlists that the last synthesis
kept, and it is quickest when the layout comes from that synthesis. Check a
layout before you synthesize again. Placed and routed netlists each took
about 35 s.

To check the routed design, name the netlist of its DEF, or any flat netlist
of the tile::

   make equivalence scan EQUIVALENCE_NETLIST=build/checks/netlist/6_final.v SCAN_NETLIST=build/checks/netlist/6_final.v

Note that with two clocks the check does not look for glitches on clocks and
resets, nor at the crossings between the clocks. The crossing check of
sign-off covers the crossings.

Control outputs after reset
---------------------------

``make xcheck`` simulates the RTL and then the synthesized netlist in four
states, with every register starting unknown. The netlist runs on the kit's
cell models, without timing. Both resets are asserted from time 0 with all
inputs idle (valids, ``apb_psel``, ``drain_ready``, ``test_mode`` and
``scan_en`` low). ``clk`` runs at 0.937 ns and ``pclk`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0
     - ``rst_n`` and ``presetn`` asserted
   * - 5 ``pclk`` cycles
     - Checking starts (the specification's shortest power-up reset)
   * - 8 ``pclk`` cycles
     - ``rst_n`` released, ``presetn`` 2.1 ns later
   * - 40 ``pclk`` cycles later
     - End of the run

From the start of checking, ``fill_ready``, ``cmd_credit``, ``drain_valid``,
``drain_last``, ``apb_pready`` and ``apb_pslverr`` are sampled at every
falling edge of both clocks. Any ``x`` or ``z`` fails the run, and the report
gives each output's first unknown sample. The run also fails if
``fill_ready`` is not high at the end, since a core still in reset would show
no unknowns either. The report counts the initial credits as a sign that
the core left reset (4 are expected).

Scan shift
----------

``make scan`` first traces each chain through the netlist itself. From
``scan_in[i]`` it follows the net through buffers, inverters and lockup
latches to the ``SI`` pin of the next scan flop, then from that flop's
``QN`` (or ``Q``), until it reaches ``scan_out[i]``. The trace fails if a
chain stops, forks or loops, holds more than the specification's 1,000
flops, reaches a flop of another clock, or if any scan flop is left on no
chain. It prints each chain's clock, length and inversion.

The simulation then holds ``test_mode`` and ``scan_en`` at 1, runs ``clk`` and
``pclk`` together at 10 ns, and shifts a random pattern into every chain for
twice the longest chain plus 16 cycles. After each rising edge, ``scan_out[i]``
must equal the bit that entered chain ``i`` as many edges earlier as the
chain is long, inverted when the chain inverts. Every chain thus passes at
least its own length in compared bits.

.. list-table:: Chains of the current placed netlist, as traced
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverted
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

The cell models have 10 ps added to every flop output. Without timing, the
clock tree and clock gates delay the clock by delta cycles only, and a flop
on a later branch would otherwise take its neighbour's new value.

ECO and layout checks
---------------------

The timing ECO (``make eco``) and the routed layouts have checks of their own,
which ``make signoff`` runs on every revision. The 1.2 GHz revision runs the
checks of the base on its own layout (``make revision_1200_scripts``, which
calls ``make REVISION=1200 revision_scripts``), with the equivalence, scan
and four-state checks on its routed netlist, in ``build/checks/1200/``. The
compact revision does the same with ``make revision_compact_scripts``, which
calls ``make REVISION=compact compact_scripts`` and runs every check below that
applies to it together with its failing case, in ``build/checks/compact/``.
The low-power revision runs its own set with ``make revision_lowpower_scripts``
(``make REVISION=lowpower lowpower_scripts``), in ``build/checks/lowpower/``,
and the register-file derivative with ``make revision_regfile_scripts``
(``make REVISION=regfile regfile_scripts``), in ``build/checks/regfile/``.
Each prints its figures and a ``PASS`` or ``FAIL`` line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Passes when
   * - ``eco`` (round 1)
     - After its swaps, the worst hold slack at FF in ``func`` on sign-off's
       extraction of the base is at least 5 ps; otherwise the round stops.
   * - ``eco_count``
     - The standard cells that the ECO added, removed, resized or swapped in
       threshold voltage, against the routed base, are at most 3% of the
       base's standard cells. Fill and tap cells are counted apart, and a
       moved, added or removed macro fails.
   * - ``eco_clock_report``
     - The ECO revision's insertion at registers and SRAM clock pins is at
       most 350 ps at SS and FF and no longer than the base's for any clock.
   * - ``eco_equivalence``
     - The netlist of every round and the ECO's final netlist are proved
       equal to the RTL, as ``equivalence`` does for the placed netlist.
   * - ``eco_check_route``, ``eco_scan_xcheck``
     - The floorplan, layer, scan-chain, bump map, scan shift and four-state
       checks pass on the ECO revision, as on the base.
   * - ``check_bumps``
     - The supply points of the IR drop setting (signoff/mxu_slot_bumps.toml,
       or signoff/mxu_compact.toml for the compact revision) are those that
       the bump map gives on the routed layout's M9 straps.
   * - ``ir_place``, ``ir_route``
     - The flow's static IR drop, fed at the bump map's points on the M9
       straps, is at most 2.5% on each rail on the placed layout, with the map
       as planned and moved by 25 um in x and y, and at most 2.6% on the
       routed layout. The 0.5 and 0.4 points below the specification's 3%
       cover the flow's gap to sign-off at those stages (run 018). On the
       compact revision the VSS figure at placement must report its listed
       miss (2.75% at the drain's clock gates, run 028) and the VDD figure
       must pass.
   * - ``check_straps``
     - On the floorplan of the base, the 1.2 GHz revision, the low-power
       revision and the derivative, before placement, each supply net has as
       many M9 straps as the other, and every bump column of each rail (VSS at
       0, 50, 100 and 150 um, VDD at 25, 75 and 125 um) has a strap of its
       rail within the pad's 8 um half-width. It prints each net's count and
       positions.
   * - ``power_breakdown``
     - Sign-off's power table, activity, parasitics and netlist of a
       configuration (``SIGNOFF_DIR``) parse in full, and the classes (clock
       buffers above and behind the gates, gates, flip-flops by unit, hold and
       repair buffers, logic by unit, the macros' read-data nets) add up to
       sign-off's cell power within 0.01 mW. It prints the classes and the
       busiest nets.
   * - ``hold_buffers``
     - Every hold buffer of the routed layout traces to a driver and loads,
       and the classes (scan shift, register to macro, macro to register,
       other) add up to the total. It prints their counts, area and places.
   * - ``utilization_start_fails`` and ``check_floorplan``
     - The starting utilization is within one point of the revision's
       ``TARGET_UTILIZATION`` (50%, or 65% for the compact revision). For the
       register-file derivative the check keeps 50% and must fail at 1.0 to
       1.9 points under it, the listed miss (48.8%); any other figure stops
       the target.
   * - ``clock_report``
     - Insertion at the registers and SRAM clock pins is at most 350 ps at
       SS, TT and FF. For the low-power revision, skew late to late is also at
       most 46.9 ps at every corner, and the clock slew at register, gate and
       SRAM clock pins at most 60 ps at TT; for the register-file derivative
       the same slew limit.
   * - ``utilization_STAGE``
     - SLVT is at most 32% of the logic cells (``SLVT_LIMIT_PERCENT``).
   * - ``check_slot``
     - The routed DEFs of the 1.2 GHz and low-power revisions have the base's
       outline, rows, macro placements and orientations, and signal pin shapes
       and places. For the register-file derivative the 12 operand banks are
       compared with the base's, the result banks (found by instance path)
       with regfile/result_banks.txt, and the rows by their extent, since
       other macros cut them into other pieces; ``make check`` runs it on the
       placed layouts.
   * - ``check_floorplan`` (``REVISION=regfile``)
     - As for the base, with the result banks found by instance path
       (``RESULT_GROUP_NAME``) facing west and every other macro east.
   * - ``regfile_banks``
     - The result banks' inputs and outputs are timed at SS and FF on the
       routed layout; it prints the worst path into and out of the banks, the
       worst hold into them and the hold buffers in front of their inputs,
       followed back through buffers and inverters.
   * - ``regfile_supply_vias``
     - Every M4 supply bar of each result bank has a via to the M5 straps
       across it; it prints the vias per rail and bank.
   * - ``regfile_pattern``
     - The derivative's M9 and V8 supply shapes and supply pins are those of
       the five slot layouts.
   * - ``wrapper_proof``
     - The register-file result bank wrapper, on the locked register-file
       model, is proved equal to the released wrapper on the locked SRAM
       model: every memory bit and read data bit of one paired with the
       other's (8,256 pairs, the count checked) and proved from equal pairs
       one clock earlier, so from equal contents for every cycle. An unproven
       pair, a missing status line or a time-out fails.
   * - ``regfile_sources``
     - The derivative's design file and sources differ from the released
       ones in exactly one file, the result bank wrapper, and in no other key.
   * - ``bench-read-simulator``
     - The read testbench's three runs (Lavender-MXU verification, section
       Read testbench) on the derivative's sources in the simulator, each
       passing only with ``BENCH PASS`` as its last line.
   * - ``bench-reset-simulator``
     - The reset testbench's five runs (Lavender-MXU verification, section
       Reset testbench) on the released sources in the simulator, each
       passing only with ``BENCH PASS`` as its last line.
   * - ``handoff``
     - The views of each revision match its routed layout (Lavender-MXU
       integration, section Building and checking the views), and each
       abstract's supply pins cover every M9 strap of the layout's supply
       wiring (``lef-straps``).
   * - ``sram_clock_slew``
     - The clock report reads all seven signed-off layouts at TT and SS on
       sign-off's parasitics, with the slew of every SRAM clock input, held
       to 60 ps at TT.

``make worst_paths`` is a report, not a check: it lists the worst setup and
hold ends of the routed base on sign-off's extraction, and the flow's hold
slack beside sign-off's (run 007).

Failing on purpose
------------------

Each check has a target that runs it on a broken copy and passes only when
the check finds the fault. ``equivalence-fails`` takes about 140 s, the
others a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Broken copy
     - Expected report
   * - ``equivalence-fails``
     - The middle ``AND2x2`` of the netlist made an ``OR2x2``
     - Not equivalent (a proof of difference, not a run without answer)
   * - ``xcheck-fails``
     - RTL with the reset of the drain's output valid flop removed
     - ``drain_valid`` and ``drain_last`` unknown
   * - ``scan-fails``
     - The middle flop of chain 3 with its ``SE`` tied low
     - Wrong bits on chain 3 in simulation (the trace still passes)
   * - ``eco_hold_fails``
     - ECO round 1 with its hold margin at FF set to 20 ps, above the base's
       9.4 ps
     - Hold below the margin: the round stops and writes no database
   * - ``eco_count_fails``
     - The ECO's DEF with 4% more of the standard cells swapped to SLVT
     - Above 3% of the base's standard cells
   * - ``eco_clock_fails``
     - The ECO's clock report with every insertion set to 999 ps
     - Insertion longer than the base's
   * - ``check_bumps_fails``
     - One VSS supply point moved by 1 um
     - Two points differ
   * - ``handoff_check_fails``
     - The base abstract without ``fill_valid``, and without ``VSS``; the
       1.2 GHz abstract without ``drain_last``, and without ``VDD``;
       stepping B's without ``apb_pslverr`` and ``VSS``; the compact
       abstract without ``cmd_valid``, and without ``VDD``; the low-power
       abstract without ``drain_valid``, and without ``VSS``
     - A missing port, and a missing supply pin
   * - ``utilization_slvt_fails``
     - The routed layout held to an SLVT limit of 1%
     - SLVT above the limit
   * - ``check_slot_fails``
     - The 1.2 GHz revision's DEF with one register file moved onto another
     - One macro differs from the base
   * - ``ir_place_fails``
     - The placed layout held to a drop of 1%
     - VDD above the limit
   * - ``hold_buffers_fails``
     - The routed DEF with the first hold buffer's input left open
     - A hold buffer with no driver
   * - ``utilization_start_fails``
     - The compact floorplan held to the base's target of 50%, and the
       low-power floorplan to the compact's 65%
     - 15 points from the target
   * - ``clock_report_fails``
     - The insertion limit set to 100 ps at SS, TT and FF, and for the
       low-power revision the skew limit to 5 ps and the slew limit to 10 ps
     - Insertion above the limit at each corner, and skew and slew above
       theirs
   * - ``check_straps_fails``
     - The floorplan without the VDD strap at 125 um
     - The VDD bumps at x = 125 um without a strap, and the rails' counts
       unequal
   * - ``sram_clock_slew_fails``
     - The base's layout held to a clock slew of 10 ps at TT
     - Slew above the limit at an SRAM clock pin
   * - ``handoff_check_fails_straps``
     - The base's changed DEF with the new VSS strap's pin removed, and an
       abstract written from it
     - ``lef-supplies`` passes and ``lef-straps`` fails
   * - ``power_breakdown_fails``
     - A copy of the base's sign-off folder with one row of the power table
       cut short, and the same for the register-file derivative's folder
     - The line and the missing field named
   * - ``wrapper_proof_fails``
     - The register-file result bank wrapper with its read and write enables
       swapped
     - All 8,256 pairs unproven
   * - ``wrapper_proof_fails_read_enable``
     - The same wrapper with its read enable inverted, the mutant that the
       locked bench lets through
     - The 64 read data pairs unproven
   * - ``bench-reset-simulator-fails``
     - Copies of the command unit, the drain and the APB slave with the
       retimed reset taken off the gates of ``cmd_credit``, ``drain_valid``,
       ``apb_pready`` and ``apb_pslverr``, and the refused flag taken off the
       slave's error rule (``finish & !ready_seen`` in its place), run in the
       tests ``credit_pulse``, ``drain_pulse``, ``apb_pulse`` and ``apb_cut``
     - Each of the four tests fails with its own message: five credits in
       hand, a drain beat with no READ beat due, the ACT_BASE read ending on
       the cut read's data, and a cut read ending normally with another
       register's value
   * - ``bench-read-simulator-fails``
     - The derivative's sources with the result bank wrapper's read enable
       inverted, run in the read testbench's ``banks`` run
     - The run fails, with a beat's row reported wrong
   * - ``regfile_sources_fails``
     - The derivative's design file with a processing element changed as well
     - Two of 19 files differ, where one is expected
   * - ``check_floorplan_fails_facing`` (``REVISION=regfile``)
     - The derivative's placement with result bank 0 mirrored
     - One macro facing the wrong way
   * - ``check_slot_fails``, ``check_slot_fails_operand`` (``REVISION=regfile``)
     - The derivative's layout with result bank 1 moved onto bank 0, and with
       bitmap bank 1 of group 0 moved
     - One result bank differs from the arrangement; one operand bank differs
       from the base
   * - ``regfile_supply_vias_fails``
     - The derivative's routed DEF without the VDD vias on result bank 0's
       lowest supply bar
     - One supply bar without a via to M5
   * - ``regfile_pattern_fails``
     - The derivative's DEF without its VSS strap at 150 um
     - The strap missing against the base

Stepping B bench
----------------

Stepping B of the 1.2 GHz revision changes what software sees (Lavender-MXU
interface, opening paragraph and sections Commands, Registers and Resets), so
its bench is the locked bench with a patch, ``eco/stepping_b/bench.patch``.
``make stepping_b_sources`` copies the RTL, the bench and the cases into
``build/stepping_b/`` and applies the RTL patch and then this one; the frozen
files stay as they are. The patched bench reads its cases from
``build/stepping_b/tests/cases``. They are written by
``model/gen_cases.py --stepping 1``, which each file's header names; at
stepping 0 the generator still writes ``tests/cases`` byte for byte. The
reference model takes the same setting for command decoding, ``CONFIG`` and
the outcome of an access at each offset.

The run list is unchanged (twelve runs). On stepping B's RTL all of them pass
in Verilator in 1.6 to 2.4 s together (two runs of the sign-off bench check).

The bench holds every READ and every NOP to the start edge S that the
interface states (Lavender-MXU interface, section Commands, Order), with both
constants typed in rather than learned from the design. S is the latest of
the edge after acceptance, the edge after the previous command completes, and
two edges after the last result write of an earlier COMPUTE marked last, which
the bench places at T+4+C. A READ fails unless ``drain_valid`` rises at edge
S+2 exactly, neither earlier nor later. A NOP fails unless its credit shows
that it completed at S, and the bench stops at the first cycle in which that
credit is late. In the twelve runs 215 READs and 13 NOPs are timed this way,
of which 148 READs and 5 NOPs wait for result writes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - Checks
   * - Unknown opcode 11
     - ``commands``, ``reset_apb``
     - Used wherever the released bench and cases use 00 as unknown (also
       in the ``presetn`` test). Sets ``bad_command`` and completes at the
       edge at which it starts, also right behind a last tile (the released
       bench allowed one edge more).
   * - NOP alone
     - ``commands``
     - Every bit but the opcode set. Completes at the edge after it is
       accepted, one credit, ``STATUS`` stays 0.
   * - NOP behind a last tile
     - ``commands``
     - With READ and result fields set. Completes where a READ would start;
       the READ right behind it returns the new tile and starts at the next
       edge. Also behind two last tiles.
   * - NOP behind a tile without last
     - ``commands``
     - Completes at the edge after the tile; the open accumulators go on to
       the next tile.
   * - NOPs in a full queue, and at overflow
     - ``commands``
     - Four NOPs wait behind a long tile (the fourth sent past the credits),
       with no flag. Then four wait and a fifth is dropped: no credit for it,
       ``overflow`` set.
   * - NOP across ``rst_n``
     - ``reset_core``
     - A NOP right behind the running tile is dropped with the queue and
       gives no credit.
   * - Unmapped offsets with the core running
     - ``operands``
     - Reads and writes at 18 offsets from 0x18 to 0xFC, among them
       aliases of ``CTRL``, ``STATUS``, ``CYCLES`` and the base registers
       under a lost address bit 5, 6 or 7, while a tile runs and then with
       a cycle count and ``bad_command`` held. After each of these two
       groups the bench tries all 58 unmapped offsets, with a read, a write
       of all ones and then a write of zeros at each. Every access ends with
       ``apb_pslverr`` after one wait state, and ``apb_prdata`` is not read.
       The base registers, ``CTRL``, ``STATUS`` and every cycle count are
       unchanged afterwards.
   * - Unmapped offsets around the resets
     - ``reset_core``, ``reset_apb``
     - Refused with the core in reset and in the first ``pclk`` cycle after
       ``rst_n`` rises, after one wait state. In the first cycle after
       ``presetn`` rises, with the core in reset and running, refused after
       as many wait states as a ``CONFIG`` read in reset takes there (4). No
       register changes.
   * - ``CONFIG`` stepping
     - every run
     - Bits 31:24 read 1 at power-on, in the first read after ``rst_n``, in
       test mode and in the register map.

Against the released RTL the patched bench fails all twelve runs at power-on
(``CONFIG.stepping`` reads 0). With the stepping set aside in a scratch copy
(at power-on and in the ``CONFIG`` value that the bench expects),
``operands`` fails on ``CONFIG`` in the register map, ``commands`` on
``bad_command`` after the NOP alone, and ``reset_apb`` on an unmapped write
in the first cycle after ``rst_n`` that completes without ``apb_pslverr``.
With the ``STATUS`` check also set aside, ``commands`` fails on a NOP that
completes at edge 4483, not at its start edge 4492 (last result write at edge
4490). The other nine runs pass there: the cases of ``reset_core`` (a NOP
dropped by ``rst_n``, unmapped accesses in reset) behave alike in stepping 0,
and the others hold no stepping B case.

Each timing and offset check was also run on a scratch copy of stepping B's
RTL with one line changed. A READ and a NOP that start one edge early behind a
last tile (the pending results released on the last write itself) fail 11 of
the twelve runs, the first on a READ whose first beat is valid from edge 529
rather than 530. A READ that starts one edge late behind another READ fails
five runs, the first on a READ with no beat valid from edge 2671. A NOP that
does not wait for result writes fails ``commands`` at edge 4483, and a NOP
that starts one edge late behind a tile without last fails it on a missing
credit in cycle 4981. An offset of 0xEC that is not refused fails
``operands`` in the sweep. The previous version of the patch, which learned
the READ edges from the design and tried 18 offsets, passed every run on the
early READ and NOP and on the offset at 0xEC.

Not covered by the stepping B bench:

* ``apb_prdata`` on a refused read (undefined by the specification).
* A NOP dropped by ``rst_n`` while it is the running command, rather than
  waiting: it completes at its start, so no reset can land inside it.

What is not covered
-------------------

* Scan capture, and any test mode other than shift. The equivalence check
  holds both test inputs at 0, and the shift simulation never captures.
* Timing in every check. The simulations run without delays, so hold
  problems on the chains, glitches and races between clocks are not seen.
* Control outputs under traffic or after a reset that arrives mid-run. The X
  check only covers power-up with idle inputs, and the ports other than the
  six control outputs (``drain_data``, ``apb_prdata``) are not checked.
* X optimism of the RTL. An ``if`` on an unknown takes its ``else`` branch
  there and can hide the unknown, so only the netlist run is conclusive.
* The placed and routed netlists in the X check, unless ``XCHECK_NETLIST``
  names one of them. ``make signoff`` names the ECO's and the 1.2 GHz
  revision's routed netlists.
* Hold repair in an ECO round. Round 1 times hold at FF on sign-off's
  extraction after its swaps and stops when the worst hold slack falls below
  5 ps; it has no repair of its own, since buffers would need the routing
  branch below. Hold stayed at 9.4 ps, so no repair was needed.
* The ECO's incremental routing of touched nets. The one round of this ECO
  swaps threshold voltages only, which changes no wire, so that part of
  eco/route.tcl has not run on this design.
