Release 1.7.1: release 1.7 signed off by one make signoff
==========================================================

Run: ``make signoff THREADS=8`` in a clean checkout of commit 17b6b1a with an
empty build folder and an empty HOME. It started at 03:33:31 and exited with
status 0 at 07:47:22 after 254 minutes (15,231 s), with every step of the
recipe in one go: all seven revisions to GDS, the ECOs, the project's own
scripts on each with their failing cases, the derivative's wrapper proof,
source comparison and locked bench, the hand-off views with their check,
``signoff`` with ``--record`` on the seven configurations one after another
at eight threads, the SRAM clock slew report, the power breakdowns and the
slack into stepping B's changed compare points. CI (.ci/run) ran on the same
commit beside the second and third sign-off runs. Macro timing, power and IR drop
rest on the kit's typical-only macro views and are estimates.

What changed
------------

Nothing that a layout or a sign-off run reads. Against release 1.7 (commit
40c35bd, run 028), commit 17b6b1a changes the documents, the run records, a
comment in signoff/mxu_compact.toml, the reason text of signoff/pending's
derivative row, and the ``check`` recipe of the Makefile, which now runs its
checks in groups side by side (a766600). ``make signoff`` and every rule it
runs are those of 40c35bd.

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

Every DEF is byte for byte that of run 028: the placed and routed DEFs of
the base, 1.2 GHz, compact, low-power and derivative layouts and the routed
DEFs of the ECO revision and of stepping B (``cmp`` against run 028's build
folder, which was still on the machine). ``--record`` rewrote every row of
runs/signoff.csv with the value it held after run 028, so the file did not
change and the sign-off figures of the README and the results are the same
in both runs.

Timing: the steps before the sign-off runs took 82 minutes (03:33 to
04:55). The seven sign-off runs, one after another at eight threads, took
23, 27, 25, 25, 22, 24 and 22 minutes (base, ECO, 1.2 GHz, stepping B,
compact, low-power, derivative; 04:55 to 07:45), the ECO's and the 1.2 GHz
revision's with CI beside them from 05:37 to 05:57. The later reports took
two minutes. The flow's own checks and reports passed as in run 028, the
compact's placement IR check reporting its listed miss (VSS 2.75%).

Not done in this run: the project's own figures (utilization, skew and
insertion, SLVT share, hold buffers, ECO counts) were not read again one by
one against run 028's, beyond their checks passing on the same DEFs, and
the layout pictures were not redrawn, since the layouts are the same.

