Register-file derivative: arrangement of the result banks and layout
====================================================================

Run: the derivative's RTL (design_regfile.json, the released RTL with
regfile/rtl/mxu_sram_1rw_128x64.sv in place of the result bank wrapper)
synthesized once, then ``make REVISION=regfile THREADS=4 grt`` for each
arrangement of the result banks, in flow variants of their own:
``VARIANT=columns4_regfile_pairs RESULT_COLUMNS=2`` and
``VARIANT=columns4_regfile_stack RESULT_COLUMNS=1``. Each was read at
global route with ``scripts/report_result_banks.tcl`` (paths into and out of
the banks at SS, hold at FF, hold buffers in front of the bank inputs), the
project's timing report at SS and FF, the flow's global-route log and
congestion report, and a picture of the placement. The chosen arrangement
was then built to GDS on 8 threads (``make REVISION=regfile finish``, the
settings of commit c7fbb66), signed off with ``signoff run
signoff/mxu_regfile.toml`` and checked with ``make REVISION=regfile
regfile_scripts``, ``make handoff_regfile`` and the wrapper proof. Figures
that touch the macros rest on their typical-only views and are estimates.

Arrangements
------------

The register file is 8.36 x 33.6 um. Four in one column with the project's
5 um gaps stand 149.4 um tall in the 152.82 um core, leaving 1.7 um at each
end, so the drain link's registers by the east edge are reached only through
the gaps and over the banks. Two columns of two stand 72.2 um tall, centred,
with a 7 um channel for the east column's pins.

.. list-table:: At global route, 4 threads
   :header-rows: 1

   * - Figure
     - One column of four
     - Two columns of two
   * - Setup at SS, worst end
     - +14.0 ps (``u_wt_stream`` bitmap row to mask bank end)
     - +10.3 ps (``u_steer`` to a PE product)
   * - Hold at FF, worst end
     - +10.8 ps
     - +8.8 ps
   * - Setup into the banks at SS
     - +42.0 ps (``drain_ready`` to bank 0 ``ren_in``)
     - +87.9 ps (the same, to bank 2)
   * - Setup out of the banks at SS
     - +348.8 ps (bank 0 ``rdata_out`` to ``drain_data``)
     - +380.0 ps
   * - Hold into the banks at FF
     - +32.2 ps
     - +22.5 ps
   * - Hold buffers, in all / in front of the bank inputs
     - 3,385 / 1,200 (258 inputs)
     - 3,225 / 1,112 (256 inputs)
   * - Edges over capacity after repair
     - 4
     - 7

The congestion report lists every edge over capacity in the west band
(x 10 to 49 um) in both, none at the result banks' pin faces. In both
pictures the drain link's 128 output registers sit between the banks and the
east edge across from the drain pins (x 147 to 153 um), and the paths from
the banks into them keep over 340 ps. The single column leaves the array
15 um more width and reads 3.7 ps more setup slack at the worst end, which
lies in the array, not at the banks. The pair of columns puts 88 fewer hold
buffers in front of the banks. Slack was taken over hold buffers, so the
single column was kept (``RESULT_COLUMNS = 1``).

The first reading of the hold buffers counted only buffers named as hold
buffers that drive a bank input directly, and gave 19 against 135. Most bank
inputs are driven by an inverter behind the hold buffers, so the report was
corrected to follow buffers and inverters back to the register, which gives
the figures above and agrees with ``make hold_buffers`` (288, 279, 324 and
309 register-to-macro buffers at banks 0 to 3 of the routed layout).

.. image:: images/024-one-column.png
   :width: 360

.. image:: images/024-two-columns.png
   :width: 360

Layout
------

The single column to GDS on 8 threads (DEF md5
c62f0c23a5b625bad1e6948897c19f19). The banks stand at x 136.674 um, from
y 3.888 um to 153.408 um, R0. Every M4 supply bar of each bank has three
vias to the M5 straps (132 per rail and bank).

.. list-table:: Against the base and the low-power revision
   :header-rows: 1

   * - Figure
     - Derivative
     - Base
     - Low-power
   * - Setup at SS, func / shift (sign-off)
     - +23.0 / +284.1 ps
     - +27.5 / +297.8 ps
     - +20.0 / +161.5 ps
   * - Hold at FF, func / shift (sign-off)
     - +7.6 / +6.9 ps
     - +9.4 ps, worst mode
     - +8.8 ps, worst mode
   * - Hold at SS, func / shift (sign-off)
     - +28.8 / +28.8 ps
     - +31.5 ps, worst mode
     - +35.4 ps, worst mode
   * - Port registers from their mean at SS (sign-off)
     - 12.3 ps
     - pass
     - 16.0 ps
   * - Insertion at SS, registers / SRAM clock pins
     - 280.4 / 325.5 ps
     - 259.6 / 308.3 ps
     - 285.0 / 289.7 ps
   * - Skew at SS, late to late
     - 41.0 ps
     - 24.0 ps
     - 38.1 ps
   * - SRAM clock slew at TT / SS, sign-off's parasitics
     - 56.6 / 84.0 ps
     - 57.0 / 84.4 ps
     - 57.7 / 85.2 ps
   * - SLVT share
     - 4.0%
     - 3.8%
     - 2.2%
   * - IR, the flow at placement, VDD / VSS
     - 2.42% / 2.23%
     - n/a
     - 2.24% / 1.72%
   * - IR, the flow routed, VDD / VSS
     - 2.07% / 2.28%
     - 2.18% / 1.83% (changed layout)
     - 2.16% / 1.83%
   * - IR, sign-off, VDD / VSS
     - cannot run (tool row); about 2.36% / 2.47% by the flow's offset on the base
     - 2.47% / 2.02%
     - 2.41% / 2.07%
   * - Left to the top of the 3% per rail, VDD / VSS
     - about 0.6 / 0.5 points (estimate)
     - 0.53 / 0.98 points
     - 0.59 / 0.93 points
   * - Power on the workload (estimate)
     - 32.26 mW (instance table, 19.2 mW assumed for macros)
     - 30.41 mW (17.6 mW assumed)
     - 28.7 mW
   * - Cell power on the workload
     - 13.06 mW: clock 2.80, sequential 4.22, logic 6.00
     - 12.81 mW: 2.65, 4.21, 5.91
     - 11.07 mW: 1.95, 3.79, 5.29
   * - Hold buffers
     - 3,385
     - 2,697
     - 1,814
   * - Edges over capacity, before / after repair
     - 10 / 4
     - 8 / 4
     - 14 / 2
   * - Cells, synthesized / routed
     - 45,759 / 52,678
     - 45,619 / 51,631
     - 45,576 / 50,767

Sign-off (``signoff run signoff/mxu_regfile.toml``) passed 27 checks,
frozen included (ports, pins, pin order and outline against the routed base),
and failed three: ``record`` (no row yet; the release run writes it), and
``power`` and ``ir``, which stop with ``power.macro_mw: fakeram7_128x64 must
be a macro of the layout, with a power above zero``. The locked limits list
the SRAM's assumed power, included keys cannot be dropped, and this layout
has no SRAM, so both stand as 'tool:' rows in signoff/pending. Sign-off's
power script still wrote its instance table, and ``make power_breakdown``
sums it with the register files' assumed 19.2 mW in their place. The flow's
IR check at the slot's supply points stands in for IR. On the base's changed
layout, with the same grid and points, it reads 0.29 points (VDD) and
0.19 points (VSS) under sign-off's figure, which puts this layout near 2.36%
and 2.47%. The routed VSS figure's worst point is at the clock buffer of
bank 3, 1.6 um below the core's top edge, where the column nearly meets the
edge.

The locked bench ran on the derivative's RTL with the base's figures (256
and 134 cycles, 100% of lines and branches). 29 of 30 mutants and 19 of 20 in
control logic were killed. The new survivor inverts result bank 2's read
enable in the wrapper; by reasoning it reads a stale row only on the first
beat of a READ whose first rows lie in bank 2, and no READ of the locked bench
exposes it. ``make wrapper_proof_fails_read_enable`` fails the wrapper proof on it
(64 read data pairs unproven). Sign-off's rtl check rests 1,349 of 24,469
compare points on random simulation, as in the other revisions.

The project's scripts passed: scan shift through all 11 chains, the
four-state check after reset, equivalence of the routed netlist with the
derivative's RTL, the clock report at SS, TT and FF (slew at most 60 ps at
TT), the floorplan, strap, layer, bump and slot checks, the result bank and
supply via reports, the hold-buffer report, the IR checks, and the slot's M9
and V8 pattern against the five slot layouts (198 shapes, 0 differ), each
with its failing case. The views (``make handoff_regfile``) pass the view
check with nine M9 supply pins per rail, and it fails on an abstract without
``drain_data[127]`` and one without ``VDD``.

Not done here: a third arrangement, and any change of the bench (it is
locked), so the mutant's weakness stays listed.
