Release 1.6.1: the register-file derivative signed off under its own limits
==========================================================================

Run: ``make signoff`` in a clean checkout of b970cd0, eight threads, with an
empty build folder, started at 07:30:22 and ended at 09:40:33 (130 minutes),
with **exit status 0**. For its first 15 minutes the CI run of the same
commit shared the machine. Commit b970cd0 holds release 1.6 (e315f2f) with
the derivative's own locked limits in its configuration, the read testbench
counted in its coverage and mutants, the utilization miss as a row of
signoff/pending and the documents of run 026. No RTL, flow or layout
changed, so it is named release 1.6.1. Macro timing, power and IR drop rest
on the kit's typical-only macro views and are estimates.

Verdicts::

    SIGNOFF OPEN mxu (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_regfile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The six verdicts of release 1.6 (run 025) stand as they were. The
derivative now reads SIGNOFF PASS, with power and IR judged::

    power total: 32.26 mW on the run test=workload, mode func, corner SS
    ir drop/VDD: 2.5676 % (at most 3), 16.2 mV at _068378_ (16.659, 53.19)
    ir drop/VSS: 1.9668 % (at most 3), 12.4 mV at _065811_ (27.837, 19.44)
    mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

These are the figures of run 026. The IR drop leaves the top 0.43 points on
VDD and 1.03 points on VSS of the 3% per rail. The power breakdowns read
12.8138 mW of cells for the base, 11.0666 mW for the low-power revision and
13.0642 mW for the derivative, each equal to sign-off's cell power, and each
failing case of the breakdown failed as it should.

The metal-only frozen reads of the ECO, 1.2 GHz and stepping B
configurations, as in runs 022, 023 and 025, each with 21 of 22 items passed
and ``layer/M8`` open on its 'tool:' row (the base's own read is in its full
run above)::

    OPEN  frozen       21 of 22 items passed
            fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 125 8.76), VSS (via8_9_1600_1600_14_14_114_114 new at 122.4 6.16) [open: tool: ...]
    SIGNOFF PARTIAL mxu_eco_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200b_metal (not signed off): 0 passed; open: frozen; ...

The four frozen M8 rows were tried again with sign-off 1.6d and stay in
signoff/pending. The pending list now holds those four 'tool:' rows and the
derivative's utilization miss (``mxu_regfile_start_utilization``, 48.8%
against 50%, a row of the project's own).

Layouts
-------

All eleven DEFs are byte for byte those of run 025.

.. list-table::
   :header-rows: 1

   * - DEF
     - md5, this run and runs 025 and earlier
   * - columns4/6_final.def (base, start)
     - 61143b96cd9ae93974d8893d80074683
   * - columns4_eco/6_final.def (ECO, start)
     - 381b7a3a1b81dbe609a5bcfa4fb13ae9
   * - columns4_1200/6_final.def (1.2 GHz, start)
     - cd86a966b226dadcbed60518ab23b963
   * - columns4_1200b/6_final.def (stepping B, start)
     - a820bc8d64de81b2404378c75fe7b53d
   * - columns4_compact/6_final.def (compact)
     - 11633211ec8075418fb269b4b9fb482d
   * - columns4_lowpower/6_final.def (low-power)
     - a3f538fdaa12411f56b884b2fd5f19c4
   * - columns4_grid/6_final.def (base, changed)
     - 5f861b1d4fd29b3aaab4a62d6ede6889
   * - columns4_eco_grid/6_final.def (ECO, changed)
     - b223a590171f77ff41f23ded1e2ba5b9
   * - columns4_1200_grid/6_final.def (1.2 GHz, changed)
     - 65d05cc56c2d55e43efc5f05975a497a
   * - columns4_1200b_grid/6_final.def (stepping B, changed)
     - 6440066e472ff75463ed4413aef49403
   * - columns4_regfile/6_final.def (register-file derivative)
     - c62f0c23a5b625bad1e6948897c19f19

The run rewrote runs/signoff.csv with ``--record``, and the file is byte for
byte as committed in b970cd0 (the derivative's power row of run 026
included).

.. list-table:: Release 1.6 against 1.6.1
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 025)
     - Release 1.6.1 (this run)
   * - Derivative's verdict
     - SIGNOFF OPEN on power and IR ('tool:' rows)
     - SIGNOFF PASS
   * - Derivative's power, IR VDD / VSS
     - not judged by sign-off
     - 32.26 mW, 2.57% / 1.97%
   * - Derivative's mutants, all / control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Other six verdicts, DEFs
     - as release 1.5.1
     - unchanged
   * - ``make signoff`` time
     - 144 minutes
     - 130 minutes

Not done in this run: any change to the layouts. The read testbench counts
on the derivative's configuration alone.
