Release 1.6: the register-file derivative with the six revisions of release 1.5.1
=================================================================================

Run: ``make signoff`` in a clean checkout of e315f2f, eight threads, with an
empty build folder, started at 03:07:52 and ended at 05:32:00 (144 minutes),
with **exit status 0**. For its first 14 minutes the CI run of the same
commit shared the machine. Commit e315f2f holds release 1.5.1 (57dc46e), the
register-file derivative (commits fb61c45 to 13fcba6) and the documents of
runs 023 and 024; the released RTL, the flow of the six earlier revisions and
their checks are unchanged, so it is named release 1.6. SRAM and register
file timing, power and IR drop rest on the kit's typical-only macro views and
are estimates.

Verdicts::

    SIGNOFF OPEN mxu (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mxu_regfile (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record

The six verdicts of release 1.5.1 (run 023) stand as they were. The
derivative's sign-off is OPEN on its two 'tool:' rows alone; both checks
stop again with::

    error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

since the locked limits give the single-port SRAM's assumed power and this
layout has none. Sign-off's power script still wrote its instance table, and
the project's breakdown of it reads 32.2642 mW on the workload: 13.0642 mW
in cells (clock 2.8042, flip-flops 4.2150, logic 6.0020) and the 16 register
files' assumed 19.2 mW (``make power_breakdown
SIGNOFF_DIR=build/signoff/mxu_regfile``). The base's breakdown in the same
run reads 12.8138 mW of cells and the low-power revision's 11.0666 mW, as in
run 023.

The metal-only frozen reads of the ECO, 1.2 GHz and stepping B configurations,
as in runs 022 and 023, each with 21 of 22 items passed and ``layer/M8``
open on its 'tool:' row (the base's own read is in its full run above)::

    OPEN  frozen       21 of 22 items passed
            fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 125 8.76), VSS (via8_9_1600_1600_14_14_114_114 new at 122.4 6.16) [open: tool: ...]
    SIGNOFF PARTIAL mxu_eco_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200b_metal (not signed off): 0 passed; open: frozen; ...

Every 'tool:' row was tried again in this run, with the same sign-off version
as runs 023 and 024 (1.6d): the frozen check still lists each new V8 via
under M8, and the derivative's power and IR checks still stop on the locked
SRAM power. All six rows stay in signoff/pending.

Layouts
-------

All eleven DEFs are byte for byte those of the runs that made them: the ten
of release 1.5 as in runs 022 and 023, and the derivative's as in run 024.

.. list-table::
   :header-rows: 1

   * - DEF
     - md5, this run and the earlier one
   * - columns4/6_final.def (base, start)
     - 61143b96cd9ae93974d8893d80074683 (run 022)
   * - columns4_eco/6_final.def (ECO, start)
     - 381b7a3a1b81dbe609a5bcfa4fb13ae9 (run 022)
   * - columns4_1200/6_final.def (1.2 GHz, start)
     - cd86a966b226dadcbed60518ab23b963 (run 022)
   * - columns4_1200b/6_final.def (stepping B, start)
     - a820bc8d64de81b2404378c75fe7b53d (run 022)
   * - columns4_compact/6_final.def (compact)
     - 11633211ec8075418fb269b4b9fb482d (run 022)
   * - columns4_lowpower/6_final.def (low-power)
     - a3f538fdaa12411f56b884b2fd5f19c4 (run 022)
   * - columns4_grid/6_final.def (base, changed)
     - 5f861b1d4fd29b3aaab4a62d6ede6889 (run 022)
   * - columns4_eco_grid/6_final.def (ECO, changed)
     - b223a590171f77ff41f23ded1e2ba5b9 (run 022)
   * - columns4_1200_grid/6_final.def (1.2 GHz, changed)
     - 65d05cc56c2d55e43efc5f05975a497a (run 022)
   * - columns4_1200b_grid/6_final.def (stepping B, changed)
     - 6440066e472ff75463ed4413aef49403 (run 022)
   * - columns4_regfile/6_final.def (register-file derivative)
     - c62f0c23a5b625bad1e6948897c19f19 (run 024)

The run rewrote runs/signoff.csv with ``--record``. Its rows for the six
earlier revisions are byte for byte as committed; it gains 14 rows for the
derivative (setup slack 0.023047 ns, hold slack 0.006851 ns, 45,759
synthesized cells, 7,533.95 um2 of cells, 344,178 um of wire, 32,487 timed
ends), equal to run 024's figures.

The derivative's own steps in this run
--------------------------------------

* Wrapper proof: ``PASS wrapper proof: all 8256 pairs proven by induction
  from equal memories``; its failing cases, enables swapped (8256 of 8256
  pairs unproven) and bank 2's read enable inverted (64 of 8256 unproven).
* Sources: ``PASS sources: 1 of 19 files differ, as expected, and every
  other key is equal`` (rtl/mxu_sram_1rw_128x64.sv against
  regfile/rtl/mxu_sram_1rw_128x64.sv), with its failing case.
* The locked bench on the derivative's RTL with the base's figures (256 and
  134 cycles) and its mutants: 29 of 30 killed, survivor 13 (bank 2's read
  enable inverted), as in run 024.
* The slot check (``SLOT PASS: outline, core, operand banks and signal pins
  as in the base, result banks as arranged``), 132 M4 to M5 vias per rail
  and bank, starting utilization 48.8% as the listed miss (``UTILIZATION
  MISS listed``) and 51.4% routed, and the SRAM clock slew at most 56.6 ps
  at TT and 84.0 ps at SS at the register files' clock pins, on sign-off's
  parasitics.
* The hand-off views of all seven revisions and their view check, each with
  its failing cases; every Liberty model is written in an OpenROAD session
  of its own, one corner and mode at a time, from constraints without a
  driving cell.

The SRAM clock slew at TT on the six other revisions read 57.0, 57.0, 56.9,
56.9, 56.5 and 57.7 ps, as in run 023. The last reports passed: the slack
into stepping B's changed compare points with its failing case, the grid's
parasitics, DRC windows and SRAM clock slew reports with theirs, and the
power breakdowns of the base, the low-power revision and the derivative.

Not done in this run: a sign-off of the derivative's power and IR (the tool
rows above), and any change to the layouts.
