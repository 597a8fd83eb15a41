Release 1.3: sign-off of all five revisions
===========================================

Run: ``make signoff`` in a clean checkout of 93d8130, eight threads,
83 minutes in all. It rebuilt the base from synthesis to GDS and ran the
project's own scripts on it, took sign-off's extraction of the base, ran ECO
round 1 and the ECO's own scripts, built the 1.2 GHz revision in the base's
slot and ran its own scripts, made stepping B's patched sources, netlist
change and layout stage on the rebuilt 1.2 GHz database and ran its own
checks, built the compact revision from the base's netlist and ran its own
scripts with their failing cases, counted the base's hold buffers, wrote the
hand-off views of all five revisions with their failing cases, and then ran
``signoff run`` with ``--record`` on signoff/mxu.toml, signoff/mxu_eco.toml,
signoff/mxu_1200.toml, signoff/mxu_1200b.toml and signoff/mxu_compact.toml,
followed by the slack into stepping B's changed compare points and its
failing case. The five sign-off runs took 10, 12, 14, 13 and 10 minutes.
The make exited with status 0. SRAM timing, power and IR
drop rest on the kit's typical-only SRAM views and are estimates.

All five configurations passed::

    SIGNOFF PASS mxu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_1200b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The DEFs, by md5::

    61143b96cd9ae93974d8893d80074683  columns4/6_final.def          (base)
    381b7a3a1b81dbe609a5bcfa4fb13ae9  columns4_eco/6_final.def      (ECO)
    cd86a966b226dadcbed60518ab23b963  columns4_1200/6_final.def     (1.2 GHz)
    a820bc8d64de81b2404378c75fe7b53d  columns4_1200b/6_final.def    (stepping B)
    11633211ec8075418fb269b4b9fb482d  columns4_compact/6_final.def  (compact)

The four released layouts are byte for byte those of release run 015, and
the compact layout is byte for byte that of run 016's fifth attempt. The run
wrote 15 new figures of the compact configuration to runs/signoff.csv, which
is committed with this record. The 60 figures of the other four equal the
committed ones, so their rows did not change. Every sign-off figure of the
compact configuration equals run 016's, and the project's own scripts and
their failing cases passed on all five revisions (the compact's hold-buffer
report: 2,220 buffers, 188.6 um2; the base's: 2,697, 230.2 um2).

Compact revision against the base
---------------------------------

The base's figures are from this run, and equal those of release run 015.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - Die area
     - 24,693 um2 (157.14 um square)
     - 19,110 um2 (138.24 um square), 22.6% less
   * - Utilization, starting / routed
     - 50.1% / 52.4%
     - 65.1% / 68.0%
   * - Cells, synthesized / routed
     - 45,619 / 51,631
     - 45,619 / 51,317
   * - Hold buffers: scan shift, register to macro, macro to register, other
     - 2,697: 816, 865, 0, 1,016 (230.2 um2)
     - 2,220: 220, 929, 0, 1,071 (188.6 um2)
   * - Wire length
     - 347,008 um
     - 359,892 um
   * - Global-route edges over capacity, first route / after repair
     - 8 / 4
     - 10 / 2
   * - Setup slack, SS, ``func`` / ``shift``
     - +27.5 / +297.8 ps
     - +21.2 / +304.0 ps
   * - Hold slack, FF / SS
     - +9.4 / +31.5 ps
     - +10.1 / +27.2 ps
   * - Insertion at SS, registers / SRAM clock pins
     - 259.6 / 308.3 ps
     - 293.7 / 327.3 ps
   * - Insertion at TT and FF, registers / SRAM clock pins
     - 193.4 / 229.2 ps, 158.0 / 184.4 ps
     - 215.5 / 239.3 ps, 171.1 / 189.9 ps
   * - Skew late to late, SS / TT / FF
     - 24.0 / 21.2 / 21.5 ps
     - 31.8 / 22.6 / 19.2 ps
   * - IR drop VDD / VSS
     - 2.46% / 2.00%
     - 2.69% / 2.38%
   * - Power on the workload
     - 30.41 mW
     - 30.45 mW
   * - DRC, LVS, routing
     - clean (13 stock-block rules not judged)
     - clean (14 stock-block rules not judged)

The compact layout has 3.7% more wire than the base and 34 ps more insertion
at SS, although its die is smaller. Neither cause was traced. The insertion
stays 23 ps under the limit at the SRAM clock pins.

Lines from the compact revision's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 145 s
    PASS  routing      6 of 6 items passed, 378 s
    PASS  rtl          7 of 7 items passed, 385 s
    PASS  drc          3 of 3 items passed, 534 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  ir           2 of 2 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 621 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: die_area_um2=19110 setup_slack_ns=0.021206 hold_slack_ns=0.010093
             power_mw=30.447 ir_drop_pct=2.6863 wire_length_um=359892

Not checked
-----------

The DRC deck samples windows (52 of 256 on the base's die, 40 of 196 on the
compact's) and does not judge the stock-block rules. The compact revision's
shifted bump map was read with the flow's IR check only.
