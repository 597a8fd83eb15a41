Lavender-MXU design review
==========================

The architecture plan was reviewed twice before design work, each time by
reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could
show. Every case that held is listed below with the fix in the specification
and the testbench run (``+test=NAME``, see the verification guide) or flow run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Dense K = 256 tile: every position waits three cycles in the window,
       so read to accumulate is nine edges against a limit of seven, and a
       drain timed from the last read would swap too early.
     - serious
     - Latency defined without contention; pick to accumulate fixed; the
       tile's end keyed to its last retire.
     - ``dense``
   * - R2
     - Back-to-back K = 8 tiles end before the drain has emptied the shadow
       set, and a tile whose bitmaps AND to zero never swaps.
     - serious
     - A tile ends three edges after its last retire, products or not.
       Serial dispatch spaces two swaps at least seven edges apart, more
       than the drain's C edges, so a swap never waits.
     - ``back_to_back``
   * - R3
     - K = 1024 from two COMPUTEs drains the partial sums after the first.
     - serious
     - COMPUTE carries a last flag; without it the accumulators stay open.
     - ``accumulate``
   * - R4
     - Reading four value rows of a group in one cycle would set the
       two-reads flag on every sparse tile.
     - serious
     - A group serves one value row and one bitmap row per cycle; the flag
       means two reads of one kind in one group.
     - ``operands``, ``workload``
   * - R5
     - After an odd number of APB accesses, either reset alone replays the
       last access through the toggle bridge.
     - serious
     - Each side takes the other's toggle as seen on leaving reset;
       accesses refused while the core is in reset.
     - ``reset_core``, ``reset_apb``
   * - R6
     - A command in the first cycle after ``rst_n`` is dropped and its
       credit lost; the link deadlocks.
     - serious
     - The sender starts with no credits and the tile gives four after
       reset; commands in flight at reset are dropped.
     - ``reset_core``, ``commands``
   * - R7
     - 0.09 um2 per cell underestimates the core.
     - minor
     - 0.125 um2 per cell, outline set from the first synthesis.
     - floorplan utilization script
   * - R8
     - The stage budget assumed SLVT flip-flops and no clock derate.
     - minor
     - Budget about 720 ps.
     - placed timing at 0.937 and 0.909 ns
   * - R9
     - The scheduler loop (about 22 levels) is marginal at 0.909 ns.
     - minor
     - Timed first and restructured in the RTL; the unpack logic is kept
       out of the loop by taking positions only from the queues.
     - placed timing of the loop
   * - R10
     - A two-row fill beat overwrites the row after an odd-length stream.
     - minor
     - A beat writes one or two rows.
     - ``operands``
   * - R11
     - Two even PEs tie on the odd lane between them and the upper one
       idles with work pending.
     - minor
     - The loser takes its oldest own-lane item.
     - ``operands``, ``picks``
   * - R12
     - A window-enable write mid-tile makes the cycle count uncertain.
     - minor
     - Window enable sampled when a COMPUTE starts.
     - ``window_off``
   * - R13
     - One APB read takes longer than a K = 64 tile, so one count register
       is overwritten before it is read.
     - minor
     - A FIFO of cycle counts.
     - ``workload``, ``back_to_back``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A READ queued behind its COMPUTE starts before the results are
       written and returns the old contents.
     - serious
     - A READ waits until every earlier COMPUTE marked last has written its
       results.
     - ``dense``, ``commands``
   * - S2
     - Credits do not identify their command, and a READ overlapping a
       COMPUTE could complete first or in the same cycle.
     - serious
     - Commands run one at a time and complete in order, one credit cycle
       each; a READ never overlaps a COMPUTE.
     - ``commands``
   * - S3
     - ``presetn`` alone returns the request toggle to 0 and the running
       core performs a false access.
     - serious
     - The toggle and its held address and data are reset only while the
       APB side sees the core in reset. A change that still reaches a running
       core after a short core reset carries the cleared address, a read of
       ``CONFIG`` with no effect.
     - ``reset_apb``, ``reset_race``
   * - S4
     - The four initial credits can be sent before the sequencer leaves
       reset and be lost.
     - serious
     - The credits start 16 cycles after the internal reset releases.
     - ``reset_core`` (every run checks the initial credits)
   * - S5
     - Asynchronous reset assertion reaches synchronous-reset flip-flops
       unevenly and can corrupt a register write.
     - serious
     - The reset synchronizer is followed by two plain flip-flops, so the
       logic sees assertion and release as synchronous signals.
     - ``reset_race``; static timing of the reset paths

Stepping B review
-----------------

The plan for stepping B (specification, section Stepping B) was reviewed in
the same way before its RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A refused access reads the word that the last finished access left in
       the read register, so an unmapped read after a ``CYCLES`` read
       returns a stale count, not 0. A decode from ``apb_paddr`` straight to
       ``apb_prdata`` would leave no time between the 50% input and output
       budgets.
     - serious
     - ``apb_prdata`` is not defined on a refused access, as APB3 allows,
       and the plan no longer promises 0.
     - ``operands``, ``reset_core``, ``reset_apb`` of the stepping B bench
       (``apb_pslverr`` and no effect checked, ``apb_prdata`` not read)
   * - R15
     - ``presetn`` rises and the master reads offset 0x18 in the next
       ``pclk`` cycle. The slave's reset synchronizer holds it for four
       stages, so the access waits about four cycles, not one.
     - minor
     - An unmapped access is refused with the same wait states as an access
       while the core is in reset, whatever they are after a reset.
     - ``reset_apb`` of the stepping B bench (4 wait states, as a ``CONFIG``
       read in reset there)
   * - R16
     - With the stepping B RTL in ``rtl/``, the three released revisions no
       longer rebuild as released, and their RTL checks compare released
       netlists with new RTL.
     - serious
     - The frozen RTL stays in ``rtl/``. The change is a patch in ``eco/``
       that make applies to a copy, with a design file of its own.
     - ``make signoff``: released DEFs byte for byte as in release 1.1, four
       configurations signed off (release run 015)
   * - R17
     - The locked bench sends opcode 00 in the ``presetn`` test and expects
       ``bad_command``, reads 0x18 and 0xFC without an error, and fails an
       unknown command that completes more than one edge after it starts, so
       stepping B's bench check fails.
     - serious
     - The bench's changes are a patch in ``eco/`` applied to a copy of the
       testbench and cases, written from the changed interface guide apart
       from the RTL patch, with NOP and unmapped-access cases.
       The locked bench stays.
     - Sign-off bench, coverage and mutants of ``mxu_1200b``
   * - R18
     - The released 1.2 GHz layout has 13 ps of setup slack. An upsized gate
       is wider in ASAP7 and pushes a neighbour, and the released ECO routing
       stage unlocks every cell on a touched net, so start cells (flip-flops
       among them) move and the frozen placement and clock tree fail.
     - serious
     - Every start cell stays locked. Timing repair uses threshold swaps and
       new buffers in free sites only.
     - Sign-off frozen (placement and clock tree) of ``mxu_1200b``, and
       ``make REVISION=1200b stepping_b_layout_count`` (0 cells moved)

Minor findings: software could not tell a part that treats opcode 00 as a
fence from one that flags it, so ``CONFIG`` bits 31:24 give the stepping
(every run of the stepping B bench reads it). The compare points that change
against the released netlist reach the whole command queue, ``running_last``,
the completion flag and ``STATUS`` bits 2 and 3, so each is named in the ECO's
record and held to that list by ``make REVISION=1200b stepping_b_checks``. A
cell left dead by the change is kept connected or removed as a listed
exception (the tie cell of ``apb_prdata[24]``). No spare-cell plan is made,
because no cell is added that does not serve the function. The ECO's record
only says what a metal-only change would have needed.

Compact revision review
-----------------------

The plan for the compact revision (specification, section The compact
revision) was reviewed in one round by one reviewer who had no part in it and
read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The plan held detailed routing until a global route with no edge over
       capacity. The base (4 edges after repair) and the 1.2 GHz revision (9)
       never met that, because M6 is the only horizontal layer over the
       operand banks, and both routed clean. The gate would force the fallback
       outline for a cause that utilization does not change.
     - serious
     - The gate is a global route after repair with no more edges over
       capacity than the base's, each traced to its cause, aiming at none.
       Channels and gaps are sized from the base's pin-net cells and the nets
       that cross the band on M6.
     - Run 016: edges before and after repair for each of five attempts
       (47, 4, 4, 1 and 2 after repair), each remaining edge traced, and 0
       router violations after detailed routing
   * - R20
     - On a 138.24 um die the VSS bumps at 150 um fall off the tile. VSS keeps
       9 bumps of 16 and none east or north of 100 um, where the result banks
       and drain registers sit. Scaling the base's 2.00% gives about 3.4%,
       over the 3% limit.
     - serious
     - The grid is sized for the compact bump map before placement, with the
       flow's IR check and 0.3 points of margin, and read again with the bump
       map moved by half a pitch. M9 straps lie under every bump column. Run
       018 found the flow 0.44 points below sign-off at placement, so the
       margin is now 0.5 points at placement and 0.4 points from the clock
       tree on.
     - ``make REVISION=compact ir_place`` (map as planned and moved by
       25 um), and sign-off ``ir`` of ``mxu_compact`` per rail (run 016,
       release run 017); the gap by stage in run 018
   * - R21
     - "No larger hold margin than the router's timing gap" would cut the
       10 ps margin to 8 ps. An end repaired to +8 ps on an arc that the
       router reads 8 ps high, with the extraction difference (flow +10.5
       against sign-off +9.4 ps in the base), fails hold at FF.
     - serious
     - The hold repair margin stays at 10 ps. Hold buffers are reduced only by
       removing their causes (chain order along the clock tree's leaves, the
       SRAM clock feed).
     - Sign-off hold at FF of ``mxu_compact``, and ``make hold_buffers`` on
       the base and the compact (run 016)

Minor findings: the specification states that the locked compact limits
replace the 50% starting utilization for this revision alone, and the
floorplan check reads the target from each revision's flow settings. The
cells fill about 59% of the rows outside the macros and keep-outs at the start
and about 63% routed, above the base's placement density of 0.62, so the
density is set from those figures (0.70). The grid's sparse M7 straps are
named in the specification. Two items were left to the designers: the area
limit leaves two rows of margin (498 rows give 19,260 um2), and tiles abutted
at 138.24 um see the bump map at varying offsets, which the grid's strap under
every 25 um column serves.

Low-power revision review
-------------------------

The plan for the low-power revision (specification, section The low-power
revision) was reviewed in one round by one reviewer who had no part in it and
read only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The plan judged ideas at placement and after the clock tree, where
       only the flow's power report exists. That report clocks every register
       at the full rate and read 19.4 mW of cells on the base (clock tree 5.0,
       sequential 8.9, logic 5.5 mW) against sign-off's 12.8 mW (2.7, 4.2,
       5.9 mW). A change that removes 30% of the tree's power reads 1.5 mW
       saved in the flow and at most 0.8 mW in sign-off.
     - serious
     - Ideas are judged only with the workload's activity: each attempt is
       routed and read with sign-off's power check on an output folder of its
       own. The flow's report is not annotated, so it is not used.
     - Power by class against the base's, from sign-off's power check and
       ``make power_breakdown``, for each attempt (run 019) and the release
       (run 020)
   * - R23
     - The plan put one strap under each of the base's two bump columns that
       miss their strap. The M9 mesh is laid as VDD and VSS pairs, and the
       grid builder refuses a strap of one net at an odd offset, which the
       compact's first grid showed (one VDD strap left on M9, 6.14% at
       placement).
     - serious
     - Each new strap goes in as a pair at the mesh's spacing (2.6 um), and
       the floorplan's strap check counts each net's M9 straps and their
       positions before placement.
     - ``make REVISION=lowpower check_straps`` and its failing case (a grid
       without the VDD strap at 125 um), in ``make check``; flow IR at
       placement and routed, and sign-off ``ir`` per rail (runs 019 and 020)

Minor findings, taken into the plan: the goal subtracts the assumed 17.6 mW
rather than the macros' figure, because the timer books the switching of the
macros' 1,024 read-data nets to the macros and the layout can shorten those
wires. Hold buffers come to about 0.35 mW on the base (230 um2), and the
compact revision cut them by 477 while its power rose by 0.04 mW, so they rank
last among the levers. Sign-off's clock slew limit is 60 ps at TT, which the
flow does not time, so the tree is built to about 75 ps at SS and its TT slew
read after each tree. An RTL change for power would keep the six-edge and
three-edge latencies and ``CONFIG`` reading stepping 0.

Review of the grid's metal-only change
--------------------------------------

The plan for the grid's metal-only change (specification, section The grid's
metal-only change in the base's slot) carries two review findings. Each is
listed with its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The grid builder makes every M9 strap a supply pin, and the abstract
       takes VDD and VSS from the DEF's pins, then opens M9 elsewhere. Straps
       added as special wires alone leave each abstract with 7 supply pins per
       rail: under the VSS pad at x = 150 um no VSS pin at all, under the VDD
       pad at x = 125 um a 0.56 um sliver. The top would see nothing changed,
       and its own M9 over the new straps would short a rail, found only by
       the chip's LVS. The view check compares the abstract with the
       terminal's shapes, so it would pass.
     - serious
     - Each new strap is added as a special wire and as pin shapes of its
       supply terminal on M9, so each rail has nine M9 supply pins as in the
       low-power revision. The view check also compares the abstract's supply
       pins with the layout's M9 straps (``lef-straps``), and the five slot
       revisions are compared with their pins.
     - ``make handoff``: 9 of 9 straps per rail in each changed abstract;
       ``make handoff_check_fails_straps``: the view check failing on a
       changed DEF with the new VSS strap at 150 um left without its pin while
       ``lef-supplies`` passes; ``make grid_pattern``: the five revisions'
       M9 and V8 shapes and supply pins identical, and its failing case
       (runs 021 and 022)
   * - R25
     - Keeping the configuration names and the start DEFs byte for byte makes
       the changed DEF a new file, but the same configurations drive the
       rebuild: the base's extraction that times ECO round 1 runs
       signoff/mxu.toml with ``--only parasitics``, and the slot's bump file
       is read by the bump checks of the start layouts. In a clean
       ``make signoff`` the extraction would look for a changed base that does
       not yet exist, or round 1 would be timed on new parasitics; new supply
       points in the shared bump file make the bump check on the start base
       fail with 36 points differing.
     - serious
     - The four configurations read their changed layout from a results
       folder in ``[vars]``, and make runs the base's extraction with it set
       to the start layout. The ECO count, stepping B's layout count and the
       bump check with the old points keep reading the start layouts. The new
       supply points go into an include of their own
       (``signoff/mxu_slot_straps.toml``), shared with the low-power
       configuration.
     - ``make signoff`` from a clean checkout: round 1's 422 swaps and the
       four start DEFs' md5 equal run 020's, the base extraction's log names
       the start DEF; ``make grid_checks``: the bump check passing on start
       and changed layouts with their own points and failing with the
       other's (run 022)

Review of the register-file derivative
--------------------------------------

The plan for the register-file derivative (specification, section The
register-file derivative) carries two review findings. Each is listed with
its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The floorplan check decided a macro's facing from its master (every
       register file faces east, as the operand banks do), and the slot
       check compared each macro's master, origin and orientation with the
       base's routed layout. The four result banks become register files at
       R0 facing west and move, so the floorplan check would report 4 of 16
       macros facing the wrong way and the slot check 4 differing, and the
       macro script, looking for the SRAM's master, would stop with its
       error 903.
     - serious
     - The macro script, the floorplan check and the slot check pick the
       result banks by instance path (``RESULT_GROUP_NAME``). The slot check
       compares the 12 operand banks with the base's and the result banks
       with the chosen arrangement (``regfile/result_banks.txt``). Each
       check fails once on a bad input, and the released revisions' results
       stay as they were.
     - ``make REVISION=regfile regfile_check``: the floorplan check passing
       and failing with one result bank mirrored, the slot check passing and
       failing with one result bank and with one bitmap bank moved; the
       base's floorplan DEF byte for byte as before (run 024); the released
       DEFs byte for byte in the release run of ``make signoff``
   * - R27
     - The base's starting content is 6,914 um2 of cells (801 tie cells among
       them), 148 um2 of taps and 4,628 um2 of macros, 50.1% of the
       23,354 um2 core. The derivative's macros come to 4,307 um2, with 256
       more tie cells and a few more taps, about 48.7 to 48.8%. Holding the
       floorplan check to the derivative's own figure would lower the
       requirement's 50% through a setting that the project owns.
     - minor
     - The check keeps the requirement's 50%. The derivative's figure is a
       listed miss with its cause (the slot fixes the outline and the
       register files are 321 um2 smaller than the SRAMs), and the design is
       neither padded nor cut.
     - ``make REVISION=regfile check_floorplan``: 48.8%, 1.2 points from
       50%, reported as the listed miss (run 024); README and results list it

Minor findings, taken into the plan: the 5 um macro spacing leaves one
column of four result banks 1.7 um at each end, so two columns of two were
laid out against it and judged at global route (run 024). The equivalence
tool compares macros at their pins and cannot pair two different macros, so
the wrappers are proved by a miter with the locked models and equal contents
as the invariant. Each result bank's feed now drives two clock pins, and
every SRAM clock pin is held to 60 ps at TT on sign-off's parasitics
(``make sram_clock_slew``). The requirements name single-port result banks,
so the specification records this revision's deviation and its reason. A
read of a row in the cycle after its write, a READ during the drain's
writes, a row past the end, scan shift, resets and APB behave as in the
base, which the wrapper proof and the locked bench cover.

Findings at the derivative's sign-off
-------------------------------------

Release 1.6 left two items of the derivative open, and the plan was
corrected for both. Each is listed with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The derivative's configuration included the base's locked limits,
       which list the single-port SRAM's assumed 0.8 mW. The derivative has
       no such macro, so sign-off's power and IR checks stopped on
       'power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a
       power above zero', and the derivative read SIGNOFF OPEN on two rows
       whose figures sign-off never judged. An included key cannot be
       dropped.
     - serious
     - The derivative has locked limits of its own
       (``signoff/mxu_regfile.limits.toml``), the base's with the register
       files' 1.2 mW alone (16 macros, 19.2 mW). Its configuration includes
       them in place of the base's, and the two rows leave
       signoff/pending.
     - ``signoff run signoff/mxu_regfile.toml`` with power and IR judged at
       the slot's supply points on the released layout (run 026), and in the
       release run of ``make signoff`` (run 027)
   * - R29
     - The locked bench lets one wrapper mutant through. Result bank 2's
       read enable inverted reads a stale row only on the first beat of a
       READ whose first rows lie in bank 2, and no READ of the locked bench
       starts there. The wrapper proof kills it, but no simulation of the
       tile does.
     - minor
     - A further self-checking bench of the tile
       (``tests/read/mxu_read_tb.sv``), with READs that start in each result
       bank and READs queued right behind a tile's drain, is counted by
       sign-off's mutants and coverage on the derivative. The locked bench
       stays as it is.
     - Sign-off's ``mutants`` on the derivative, with the survivor killed
       by the further bench (run 026); ``make bench-read-simulator-fails``
       in CI

Findings after release 1.6.1
----------------------------

Two reset faults were found in every revision's RTL, stepping B's included,
after release 1.6.1. Each is listed with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - A reset pulse that holds no clock edge reaches the retimed reset only
       after it has ended. From the second edge after the pulse the
       synchronizer's second stage enables the outputs again while the
       logic still runs with its state from before the pulse, so for one
       cycle ``cmd_credit`` gives the dropped command's credit,
       ``drain_valid`` shows the dropped READ's beat, and ``apb_pready``
       ends the next APB access on the cut access's data.
     - serious
     - ``cmd_credit``, ``drain_valid``, ``apb_pready`` and ``apb_pslverr``
       are gated by the retimed reset as well, as ``fill_ready`` was.
     - ``tests/reset/mxu_reset_tb.sv``, tests ``credit_pulse``,
       ``drain_pulse`` and ``apb_pulse``, counted by sign-off's mutants and
       coverage on every configuration; ``make bench-reset-simulator-fails``
       in CI
   * - R31
     - An APB access that reaches the register slice while the core is in
       reset is acknowledged without being performed, and ends with
       ``apb_pslverr`` only if core-ready has crossed into ``pclk`` by then.
       A cut read can therefore end normally with the previous read's data,
       and a cut ``CYCLES`` read returns a count twice.
     - serious
     - The register slice returns with each acknowledge a flag, held like
       the read data, that the access was refused, and the APB slave ends
       exactly those accesses with ``apb_pslverr``, reads and writes alike.
     - Tests ``apb_cut`` and ``cycles_cut`` of the same bench
