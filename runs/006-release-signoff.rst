Release sign-off of the base revision
=====================================

Run: ``make signoff`` in a clean checkout of d38388d (RTL frozen at a1a36f0),
eight threads: synthesis, floorplan, placement, clock tree, routing and GDS in
about 6 minutes, the project's own scripts, then every check of the sign-off
command in 24 minutes. SRAM timing, power and IR drop rest on the kit's
typical-only SRAM views and are estimates.

Every check passed except ``record``, which had no row yet, and ``lock``,
which was not applicable in that checkout because no locked copy lay beside
it. A second run with ``--record``, with the locked copy in place, wrote
runs/signoff.csv and ended in ``SIGNOFF PASS mxu: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``.

::

    PASS  crossings    6 of 6 items passed, 329 s
    PASS  slack        39 of 39 items passed, 343 s
    PASS  rtl          7 of 7 items passed, 724 s
            note: not a full proof: 1381 of 24181 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1324 s
            drop/VDD: 2.4598 % (at most 3), 15.5 mV at sram_clkbuf_12 (13.122, 33.75)
            drop/VSS: 1.9983 % (at most 3), 12.6 mV at hold3946 (27.837, 34.02)
    PASS  drc          3 of 3 items passed, 1346 s
            note: 25302 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1431 s
    figures: bench_sparse_cycles=134 bench_dense_cycles=256 synth_cells=45619 die_area_um2=24693
             power_mw=30.414 period_ns=0.937 setup_slack_ns=0.027461 hold_slack_ns=0.009442

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003 (first layout)
     - Run 006
   * - Setup slack, worst mode and corner
     - +15.1 ps
     - +27.5 ps
   * - Hold slack, worst mode and corner
     - +8.2 ps
     - +9.4 ps
   * - Unlisted crossings
     - 4,556
     - 0
   * - IR drop VDD / VSS
     - 12.10% / 18.77%
     - 2.46% / 2.00%
   * - Power
     - 112.8 mW
     - 30.4 mW
   * - Placed cells
     - 
     - 51,631

The project's own scripts on the same layout:

::

    CLOCK clk slow: 7266 registers, insertion 259.6 ps (mean 247.9), skew 24.0 ps late to late, 60.5 ps early to late
    CLOCK clk slow: 16 macro clock pins from 258.6 to 308.3 ps
    CLOCK pclk slow: 59 registers, insertion 87.9 ps (mean 87.1), skew 3.4 ps late to late, 17.4 ps early to late
    UTILIZATION 52.4% of a 23354.0 um2 core: cells 7464.8, taps 148.0, macros 4628.1 um2
    CELLS 51631 logic cells: LVT 15.6%, RVT 80.5%, SLVT 3.8%
    scan shift: chain 10 on pclk,   57 flops, inverted, 1414 bits compared, 0 wrong
    XCHECK PASS

The rtl check rests 1,381 of 24,181 compare points (the activation stream's
mask-bank byte ends) on 20,000 random cycles rather than a proof; the
equivalence check of the same netlist against the synthesized one is a full
proof. Not run: the 1.1 GHz ECO, hand-off views.
