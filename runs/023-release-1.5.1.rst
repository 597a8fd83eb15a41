Release 1.5.1: a clean record of release 1.5
============================================

Run: ``make signoff`` in a clean checkout of 57dc46e, eight threads, with an
empty build folder, started at 22:35:48 and ended at 00:39:19 (124 minutes),
with **exit status 0**. The machine was shared: the register-file
derivative's layout, sign-off and checks ran beside it, and for its last
21 minutes the release run of 1.6 as well. Commit 57dc46e holds release 1.5
(4e628f1) with the endpoint report's rule mended (83a42bd) and the records
and documents of run 022, and no change to the flow, the layouts or the
checks, so it is named release 1.5.1. SRAM timing, power and IR drop rest on
the kit's typical-only SRAM views and are estimates.

Verdicts::

    SIGNOFF OPEN mxu (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal-only frozen reads, as in run 022, each with 21 of 22 items passed
and ``layer/M8`` open on its 'tool:' row (the base's own read is in its full
run above)::

    OPEN  frozen       21 of 22 items passed
            fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 125 8.76), VSS (via8_9_1600_1600_14_14_114_114 new at 122.4 6.16) [open: tool: ...]
    SIGNOFF PARTIAL mxu_eco_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200_metal (not signed off): 0 passed; open: frozen; ...
    SIGNOFF PARTIAL mxu_1200b_metal (not signed off): 0 passed; open: frozen; ...

The tool rows were tried again in this run with the same sign-off version
(1.6d): the frozen check still lists each new V8 via under M8.

Layouts
-------

All ten DEFs are byte for byte those of run 022:

.. list-table::
   :header-rows: 1

   * - DEF
     - md5, runs 022 and 023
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

ECO round 1 again swapped 422 cells on the extraction of the start base
(``Reading DEF file: .../columns4/6_final.def``). The run rewrote
runs/signoff.csv with ``--record`` and left it byte for byte as committed,
so every sign-off figure equals run 022's. The last reports passed this
time: the slack into stepping B's changed compare points and its failing
case, the power breakdowns of the base (12.8138 mW of cells) and the
low-power revision (11.0666 mW), and the SRAM clock slew (57.0, 57.0, 56.9,
56.9, 56.5 and 57.7 ps at TT, as in run 022).
