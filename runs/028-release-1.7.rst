Release 1.7: the reset mend, every revision laid out anew
=========================================================

Run: ``make signoff`` with eight threads in a clean checkout with an empty
build folder. It started at 20:51:00 on commit 7625633 and stopped after 35
minutes with exit status 2, at the compact revision's flow IR check at
placement (below). Commit 40c35bd lists that miss and changes nothing that a
build reads but the compact revision's IR rule in the Makefile and
signoff/pending. The checkout was moved to 40c35bd, and ``make signoff`` was
started again at 21:44:39 in the same build folder. It rebuilt nothing that
was up to date, and ran every step from the compact revision's scripts
through the hand-off views and their failing cases with success.

Its last step runs sign-off on the seven configurations one after another.
At that pace the step would have ended after the time left for the session,
so it was stopped at 23:12, during the base's run, and the seven
configurations were run by hand in the same checkout, in parallel, with the
recipe's own command (``signoff run signoff/NAME.toml --record --out
build/signoff/NAME``, two or three threads each). The machine ran out of
memory twice: the ECO's and the low-power revision's runs were killed and
started again, the low-power one with four threads once the others had
ended. The recipe's later reports (power breakdowns, stepping B's endpoint
slack, the SRAM clock slew) were then run by hand with their make targets.
``make signoff`` therefore did not run to its end in one go, and no exit
status of it covers the whole release. Macro timing, power and IR drop rest
on the kit's typical-only macro views and are estimates.

What changed
------------

Two reset faults were in every revision's RTL and in stepping B's patched
sources (review findings R30 and R31):

* A reset pulse that holds no clock edge reaches the synchronizer's retimed
  reset only after it has ended, so for one cycle the logic ran on with its
  state from before the pulse while the second stage already enabled the
  outputs. ``cmd_credit`` then gave the dropped command's credit,
  ``drain_valid`` showed a dropped READ's beat and ``apb_pready`` ended the
  next access on the cut access's data. The four outputs are now gated by
  the retimed reset as well (75424dd).
* An APB access that reached the register slice while the core was in reset
  was acknowledged without being performed, and ended with ``apb_pslverr``
  only if core-ready had crossed into ``pclk`` by then. The slice now
  returns a refused flag with each acknowledge, and the slave ends exactly
  those accesses with ``apb_pslverr``.

The reset testbench (tests/reset/mxu_reset_tb.sv, c8b1d50) fails on the
sources before the mend in all five runs and passes after it, on stepping
B's and the derivative's sources too. It counts in every configuration's
mutants and coverage.

The mend changes every netlist, so every layout is built again:

* The base's grid carries the two M9 strap pairs under the bump columns at
  x = 125 and 150 um from the floorplan (617c2b0), so the base, ECO, 1.2 GHz
  and stepping B layouts no longer need the grid's metal-only change. That
  stage and its checks stay in the tree outside the build, and run at commit
  6fcd3b4. The four 'tool:' rows of the frozen check on it leave
  signoff/pending.
* The mended netlist is 51 um2 smaller at scan size, and the outline solved
  from it came out 156.6 um, 0.54 um narrower than the slot, which the
  1.2 GHz revision's frozen check caught. The base now takes the slot's
  157.14 um outline from its settings (0ca555a), and starts at 49.8%.
* The new tree leaves 15 leaf-buffer parents for the 16 SRAM clock buffers,
  so the base allows two SRAMs a feed, as the compact and low-power
  revisions do (0ca555a).
* Stepping B's functional ECO finds a different dispatch gate in the new
  1.2 GHz netlist: it ANDs the decoded READ at the queue's head with the
  pending results. An inverter of opcode bit 48 takes that pin, and an
  inverter of the inverted bit 49 feeds the ``bad_command`` flag: 11 cells
  added, 1 tie cell removed (617c2b0).
* Repair on the 1.2 GHz layout drives 24 scan enables through a
  ``CKINVDCx20``, which the floorplan check took for a foreign cell; it now
  counts the kit's clock inverters as inverters (7625633).
* The compact revision's flow IR check at placement reads 2.75% on VSS
  against its 2.5% limit, at the drain's output and skid clock gates in the
  north-east corner, the farthest point from the compact's VSS bumps. The
  flow prices every net at one activity and gives each gate the clock load
  of its 128 flip-flops. Sign-off's ir check on the routed layout reads
  2.71% on VDD and 2.36% on VSS, worst in the south-west. The miss is listed
  in signoff/pending, and the check must report it (40c35bd). The flow's
  routed check of the same layout read 2.79% on VSS against 2.6% in a trial
  in the working build; it is not part of the compact's scripts.

Verdicts
--------

The seven sign-off runs, each ending with exit status 0::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_regfile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base reads SIGNOFF PASS again, since no 'tool:' row is left. The reset
testbench counts in every configuration's mutants::

    mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    caught by mxu_reset_tb.test=apb_pulse: rtl/mxu_apb.sv:79: '!reset' stuck at 1 in 'ready & output_enable & !reset'

Every runs/signoff.csv row was rewritten by ``--record``, and each equals its
report's figure. The project's scripts passed on every revision, the
compact's placement IR check reporting its listed miss::

    IR FAIL VSS: 2.75% (17.3 mV) at most 2.50%, 9 bumps shifted 0.0 um, worst at drain.skid_gate.gate VSS M1 129.4380 118.2600
    IR MISS listed: the compact's VSS at placement, at the drain's clock gates before the tree
    ECO changed standard cells: 1213 of 50736, 2.39% (limit 3.0%)
    ECO standard cells: 11 added, 1 removed, 0 resized, 0 moved

.. list-table:: Release 1.6.1 (run 027) against release 1.7 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.6.1
     - Release 1.7
   * - Verdicts
     - six PASS, the base OPEN on a 'tool:' row
     - seven PASS
   * - Setup at SS: base, ECO, 1.2 GHz, compact, low-power, derivative
     - +27.5, +12.8, +13.0, +21.2, +20.0, +23.0 ps
     - +17.7, +12.2, +21.8, +25.6, +21.9, +24.1 ps
   * - Hold, worst corner: the same order
     - +9.4, +9.4, +9.3, +10.1, +8.8, +6.9 ps
     - +9.3, +9.3, +8.6, +9.5, +7.4, +9.6 ps
   * - IR drop VDD / VSS: base, 1.2 GHz, low-power, derivative (estimates)
     - 2.47/2.02, 2.57/2.05, 2.41/2.07, 2.57/1.97%
     - 2.60/1.93, 2.69/2.04, 2.42/2.05, 2.58/1.92%
   * - IR drop VDD / VSS, compact (estimate)
     - 2.69/2.38%
     - 2.71/2.36%
   * - Power on the workload: base, low-power cells (estimates)
     - 30.41 mW, 11.07 mW
     - 30.34 mW, 11.19 mW
   * - ECO swaps
     - 422 (0.82%)
     - 1,213 (2.39%)
   * - Stepping B cells added, removed
     - 9, 1
     - 11, 1
   * - Base mutants by the locked bench alone
     - 30 of 30
     - 29 of 30, 30 of 30 with the reset testbench
   * - Compact die
     - 19,110 um2 (138.24 um)
     - 18,961 um2 (137.70 um)
   * - signoff/pending
     - four 'tool:' rows, one project row
     - two project rows

Not done in this run: ``make signoff`` in one go from a clean checkout of
40c35bd, so no make exit status covers the release, and no DEF is compared
with an earlier run (every layout is new). The flow's routed IR check was
not run on the compact revision in this run; in a trial on the same layout
in the working build it read 2.79% on VSS against 2.6%.
