Clock tree and routing
======================

Run: ``make final clock_report`` at four columns, RTL at a1a36f0, eight
threads, in the development build. Timing is from the flow's own reports at
each stage (SS and FF, 5% derate, 10% on the typical-only SRAM views), so SRAM
paths are estimates.

Two problems were met on the way to a clean route.

The router first left 857 violations on M4 at the pins of one column of
operand macros. An M5 power track ran over the pins there, and the vias from
it landed 24 nm from the macros' own supply bars. The macro placement now
steps each macro so that its pins sit between M5 tracks, and the route ended
with no violation.

With the SRAM clock pins hung directly on leaf nets of the register tree, the
SRAM clock slew was 500 ps and their insertion 559 ps, and hold repair added
4,400 buffers. Each SRAM now gets its own clock buffer, fed from the input of
a nearby leaf buffer, which brought the SRAM pins to 259 to 308 ps and hold
buffers to 2,700.

.. list-table::
   :header-rows: 1

   * - Stage
     - func SS setup / hold (ps)
     - func FF setup / hold (ps)
     - shift SS setup / hold (ps)
     - Cells
     - Utilization
     - SLVT
   * - place, ideal clocks
     - +28.1 / +23.7
     - +271 / -6.3
     - +213 / +17.9
     - 48,622
     - 50.9%
     - 5.1%
   * - clock tree and repair
     - +11.9 / +19.7
     - +258 / +8.5
     - +267 / +19.7
     - 50,825
     - 52.0%
     - 4.4%
   * - global route and repair
     - +7.0 / +32.3
     - +248 / +10.6
     - +285 / +32.3
     - 51,631
     - 52.4%
     - 3.8%
   * - detailed route and fill
     - +12.8 / +31.2
     - +252 / +10.5
     - +290 / +31.2
     - 51,631
     - 52.4%
     - 3.8%

Global route used 19.4% of the routing resources, with eight gcell edges on
M6 over their adjusted capacity and free tracks on all of them. The detailed
route ended with no violation.

::

    clk  SS insertion 259.6 ps max, 247.9 ps mean; skew 24.0 ps (late to late), 60.5 ps (early to late)
    SRAM clock pins 258.6 to 308.3 ps;  pclk 87.9 ps;  clk at FF 158.0 ps

At the ECO period of 0.909 ns the routed tile misses by 15.2 ps (TNS -84 ps,
21 endpoints). The flow's own IR analysis, fed over every top strap, read
about 7.5%, which sign-off's bump feeds and macro power replace (run 003).
