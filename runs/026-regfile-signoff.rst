Register-file derivative: sign-off under its own limits, with the read testbench
===============================================================================

Run: the derivative's layout as released in 1.6, rebuilt from the committed
files (``make THREADS=8 final revision_regfile``, 305 s, DEF md5
c62f0c23a5b625bad1e6948897c19f19 as in runs 024 and 025), then ``signoff run
signoff/mxu_regfile.toml -j 8 --record`` at commit b1d39fc with sign-off
1.6d. The configuration now includes the derivative's own locked limits
(``signoff/mxu_regfile.limits.toml``, the base's with the register files'
1.2 mW alone) and counts the read testbench (``tests/read/mxu_read_tb.sv``)
in coverage and mutants. No RTL, flow or layout changed. The flow's IR check
(``make REVISION=regfile ir_route``), the power breakdown and the read
testbench in the simulator with its failing case were run on the same build.
Power and IR drop rest on the macros' typical-only views and are estimates.

Verdict, in 905 s::

    SIGNOFF PASS mxu_regfile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first full run without ``--record`` (956 s) passed the same 29 checks with
the same figures and gave ``SIGNOFF FAIL`` on ``record`` alone, because the
power figure is new to the derivative's rows::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The run with ``--record`` added that row (``mxu_regfile,power_mw,32.2642``)
to runs/signoff.csv, which is committed with this record. Every other row is
unchanged.

Power and IR
------------

With the register files' 1.2 mW listed, both checks run::

    PASS  power        4 of 4 items passed
            total: 32.26 mW on the run test=workload, mode func, corner SS
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.5676 % (at most 3), 16.2 mV at _068378_ (16.659, 53.19)
            drop/VSS: 1.9668 % (at most 3), 12.4 mV at _065811_ (27.837, 19.44)
            note: static, with ideal supplies: VDD at the 27 points of power.sources; VSS at the 36 points of power.sources

.. list-table:: IR drop at SS, slot's supply points
   :header-rows: 1

   * - Rail
     - Plan
     - Release 1.6 estimate (the flow with the base's offset)
     - The flow, routed
     - Sign-off
     - Left to the top of 3%
   * - VDD
     - 2.69%
     - about 2.36%
     - 2.07%, worst at (16.3, 49.4) um
     - 2.57%, worst at (16.7, 53.2) um
     - 0.43 points
   * - VSS
     - 2.31%
     - about 2.47%
     - 2.28%, worst at ``sram_clkbuf_3`` (134.9, 151.7) um
     - 1.97%, worst at (27.8, 19.4) um
     - 1.03 points

Both rails meet 3%, and the plan's VDD figure held within 0.12 points. The
release 1.6 estimate took the flow's offset to sign-off from the base's
changed layout (0.29 points on VDD, 0.19 on VSS), and that offset does not
carry over. The flow prices every net at one activity (0.12) while sign-off
takes each pin's toggles from the workload, so the two differ where the
power is drawn. On VDD both worst points lie together in the west band and
the flow reads 0.50 points low. On VSS the flow's worst point is the clock
buffer of result bank 3 by the core's top edge, where the workload draws
less, and sign-off's lies in the west band, 0.31 points below the flow.

The power breakdown of sign-off's table (``make power_breakdown
SIGNOFF_DIR=build/signoff/mxu_regfile``) now compares its classes with
sign-off's figures and agrees with each::

    clock_power_mw                2.8042  clock buffers and gates, sign-off 2.8042
    sequential_power_mw           4.2150  flip-flops, sign-off 4.2150
    combinational_power_mw        6.0020  logic, hold and repair buffers, sign-off 6.0020
    macro_power_mw               19.2430  assumed macro power plus macro read data, sign-off 19.2430

.. list-table:: Power on the workload at SS (mW)
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 025, the project's breakdown)
     - This run (sign-off)
     - Base (run 025)
   * - Total
     - 32.26
     - 32.26
     - 30.41
   * - Cells
     - 13.06
     - 13.06
     - 12.81
   * - Macros, assumed
     - 19.2
     - 19.2
     - 17.6

Mutants and coverage
--------------------

The read testbench's three runs (``banks``, ``stall``, ``after_drain``)
count in coverage and mutants with the locked bench's twelve::

    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/mxu_steer.sv:55: compute.u_sched.value_take[2] stuck at 1 ...

and ``mutants.csv`` names the run that caught the locked bench's survivor::

    13,all,caught,mxu_read_tb.test=stall,"regfile/rtl/mxu_sram_1rw_128x64.sv:15: 'enable & ~write' inverted, in the logic of drain.result_banks[2].sram.macro"

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 025)
     - This run
   * - Mutants, all
     - 29 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - Lines, branches
     - 100%, 100%
     - 100%, 100%
   * - Bench cycles, dense / 50%
     - 256 / 134
     - 256 / 134

The control survivor is the base's own (value slot 2 loads when nothing
enters it). ``make bench-read-simulator`` passes its three runs on the
derivative's sources in the simulator, and ``make
bench-read-simulator-fails`` fails the ``banks`` run with every read enable
inverted::

    [cycle 269] BENCH FAIL READ 0 beat 0 row 0: got xxxxxxxxxxxxxxxx, expected ffffcc82ffffb777

Timing, clocks and the other checks read as in run 024: setup +23.0 ps at SS
(func), hold +6.9 ps at FF (shift) and +28.8 ps at SS, frozen ports, pins,
pin order and outline with 0 changes against the routed base.

Not run here: the release run of ``make signoff`` on all seven
configurations, which follows as release 1.6.1. The read testbench runs on
the derivative's configuration alone, and a drain that starts a READ one or
two edges early is caught by its start edge alone, since its data is still
right.
