First full sign-off run
=======================

Run: ``signoff run`` (every check) on the first routed layout, RTL at 0fec509,
with the clock tree, routing and scan stitching of the flow as it stood before
their scripts were committed. It took 26 minutes. SRAM timing and power rest
on typical-only views, so slack, power and IR figures are estimates.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack (setup +15.1 ps, hold +8.2 ps over every mode and corner),
electrical, clocks, constrained, goals. Failed: crossings, ir, sdc,
exceptions, record.

Crossings
---------

::

    fail unlisted/func: 4556 crossings with no [[crossing]] entry
    scheme = "?"; from = ["apb.request_address", "apb.request_write", "rst_n"]

Most of the 4,556 were rst_n reaching core flip-flops. Synthesis had written
the reset synchronizer's scan bypass mux as an OA222 with a consensus term,
``(!test_mode | !rst_n) & (test_mode | hold) & (!rst_n | hold)``, whose last
term keeps the pin's path open when test_mode is held at 0. The two bypass
muxes are now AO22 kit cells in the wrapper (a1a36f0), and the bridge's
toggles, held data and resets have [[crossing]] entries.

IR drop
-------

::

    fail drop/VDD: 12.096 % (at most 3), 76.2 mV at groups[1].opbuf.value_banks[0].sram.macro
    fail drop/VSS: 18.769 % (at most 3), 118 mV at groups[1].opbuf.value_banks[0].sram.macro

Power was 112.8 mW, of which 82.6 mW was the SRAMs' placeholder clock-pin
power from the kit's views (5.7 mW for each register file), counted on top of
the specification's assumed 1.2 and 0.8 mW per macro. The bump feeds also
left the south-west corner 40 um from the nearest VSS point. The sign-off
views of the macros now carry no power of their own (scripts/
macro_power_views.py), and the bumps are taken as a grid continuous across the
tiles of the array. Rerun of power and IR on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Power
     - 112.8 mW
     - 30.3 mW
   * - Drop, VDD
     - 12.10%
     - 2.48%
   * - Drop, VSS
     - 18.77%
     - 1.92%

SDC and exceptions
------------------

The scan inputs had port budgets in the functional mode, where the limits
give none, and seven exceptions matched no path. These are mended in the
constraints. The record check has no row yet; it is written once the layout
is rebuilt from committed files.
