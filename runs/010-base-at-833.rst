The routed base at 0.833 ns
===========================

Run: ``make worst_paths`` at the commit that adds this record, on the routed
base of release run 009 (DEF byte for byte that of run 006, RTL frozen at
a1a36f0). Timing reads sign-off's own extraction of that layout (``signoff
run --only parasitics``) in the layout tool, at SS in ``func``, with the core
clock set to 0.833 ns and the port budgets as shares of it. SRAM paths rest on
typical-only views and are estimates.

This record is the starting point of the 1.2 GHz revision.

Setup at SS, functional mode
----------------------------

.. list-table::
   :header-rows: 1

   * - Period
     - WNS (ps)
     - TNS (ps)
     - Ends below 0 / 10 / 20 / 30 / 50 ps
   * - 0.937 ns
     - +23.1
     - 0
     - 0 / 0 / 0 / 6 / 152
   * - 0.909 ns
     - -4.9
     - -8.1
     - 5 / 28 / 122 / 272 / 535
   * - 0.833 ns
     - -80.9
     - -28,933.5
     - 820 / 923 / 1,028 / 1,174 / 1,464

Of 16,417 timed ends, 820 fail at 0.833 ns. Ends below 50 ps, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Below 0 / 10 / 20 / 30 / 50 ps
     - Worst (ps)
     - Depth of the worst
   * - accumulate (product to ``active``)
     - 199 / 233 / 268 / 308 / 373
     - -80.9
     - 21
   * - multiply (steering to ``product``)
     - 109 / 117 / 123 / 130 / 158
     - -71.7
     - 22
   * - stream unpack
     - 343 / 400 / 461 / 550 / 726
     - -69.3
     - 21
   * - scheduler pick loop
     - 167 / 171 / 174 / 180 / 183
     - -69.2
     - 21
   * - other (control registers)
     - 2 / 2 / 2 / 6 / 13
     - -12.8
     - 16
   * - command and drain ports
     - 0 / 0 / 0 / 0 / 8
     - +33.6
     - 10
   * - crossings
     - 0 / 0 / 0 / 0 / 1
     - +36.9
     - 14
   * - steering
     - 0 / 0 / 0 / 0 / 2
     - +39.5
     - 9

The 20 worst ends (registers shortened to their module path)::

    -80.9  21  accumulate  array lane1 col2 product[1]   -> array lane0 col2 active[31]
    -77.9  26  accumulate  array lane3 col3 product[8]   -> array lane2 col3 active[31]
    -77.0  21  accumulate  array lane1 col2 product[1]   -> array lane0 col2 active[30]
    -76.3  22  accumulate  array lane1 col1 product[9]   -> array lane0 col1 active[31]
    -76.1  22  accumulate  array lane7 col0 product[9]   -> array lane7 col0 active[31]
    -74.1  22  accumulate  array lane1 col1 product[9]   -> array lane0 col1 active[30]
    -73.7  21  accumulate  array lane6 col3 product[6]   -> array lane7 col3 active[31]
    -72.3  22  accumulate  array lane7 col0 product[9]   -> array lane7 col0 active[30]
    -71.7  22  multiply    steer lane1 col3 wt_held[7]   -> array lane1 col3 product[15]
    -71.5  20  accumulate  array lane1 col3 product[4]   -> array lane0 col3 active[31]
    -71.1  23  accumulate  array lane5 col1 product[8]   -> array lane6 col1 active[31]
    -70.8  20  accumulate  array lane5 col2 product[8]   -> array lane6 col2 active[31]
    -70.2  21  accumulate  array lane6 col3 product[6]   -> array lane7 col3 active[30]
    -69.3  20  multiply    steer lane3 col3 wt_held[4]   -> array lane3 col3 product[15]
    -69.3  21  stream      act_stream head_window[11]    -> act_stream positions_left[9]
    -69.2  21  scheduler   sched pending[25]             -> sched pending[101]
    -69.0  23  accumulate  array lane5 col1 product[8]   -> array lane6 col1 active[30]
    -69.0  26  accumulate  array lane5 col3 product[0]   -> array lane4 col3 active[31]
    -68.5  21  accumulate  array lane5 col2 product[3]   -> array lane4 col2 active[30]
    -68.2  18  multiply    steer lane0 col3 act_held[1]  -> array lane0 col3 product[14]

The columns are slack (ps), logic depth in cells, class, start and end.

The 3,314 cells on the 820 failing paths, by Vt and drive::

    LVT  x1 821   x2 529   x3 to x8 17
    RVT  x1 652   x2 445   x4 1
    SLVT x1 526   x2 305   x3 to x8 18

Reading
-------

The four classes that fail are those that run 007 found near the margin at
0.909 ns, now 70 to 81 ps short. Each is a chain of 18 to 26 cells of local
logic between two registers, with no end on a port, an SRAM or a crossing
below 30 ps. The base's synthesis aimed at 0.937 ns and left 80% of the cells
in RVT, and a third of the cells on the failing paths are still RVT and 41%
LVT. At SS a swap of one level takes roughly 15% off a cell's delay, so the
logic has the room that 0.833 ns needs only if synthesis aims at that period
and the layout's repair keeps the Vt it needs, not by swaps on the base's
netlist alone. The clock tree does not enter: every failing end has 18 or
more cells of data path. The scheduler's pick loop is a loop by design (one
decision a cycle), so no register can be moved into it, and it has to close
on cell speed alone.

What each class needs at 0.833 ns:

- accumulate and multiply: the adders and partial-product trees built for
  the shorter period, with LVT and SLVT on the carry chains.
- stream unpack: the popcount and count logic built for the shorter period.
- scheduler pick loop: the pending-mask update built for the shorter period,
  with SLVT where it is still short.
- ports, SRAM reads and crossings: nothing at this stage. Their smallest slack
  is 33.6 ps, and the port budgets shrink with the period.
