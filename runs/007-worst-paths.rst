Worst paths of the routed base
==============================

Run: ``make worst_paths`` at commit 5608809 on the routed base database. The
base was rebuilt from the committed flow and its DEF is byte for byte the one
of release run 006 (clean checkout of d38388d, RTL frozen at a1a36f0). Timing
reads sign-off's own extraction of that layout (``signoff run --only
parasitics``), with the kit's libraries, in the layout tool. SRAM paths rest
on typical-only views and are estimates.

This record is the starting point of the 1.1 GHz ECO.

Setup at SS, functional mode
----------------------------

.. list-table::
   :header-rows: 1

   * - Period
     - WNS (ps)
     - TNS (ps)
     - Ends below 0 / 10 / 20 / 30 ps
   * - 0.937 ns
     - +23.1
     - 0
     - 0 / 0 / 0 / 6
   * - 0.909 ns
     - -4.9
     - -8.1
     - 5 / 28 / 122 / 272

At 0.937 ns the script reads 23.1 ps where sign-off reads 27.5 ps (run 006).
Sign-off's worst end (``g_lane[2].g_column[3]`` ``active[31]``) reads 26.1 ps
here, and the script's worst end lies 4.4 ps below sign-off's worst. The
difference was not traced to its cause. It errs on the safe side for the ECO,
which aims at 12 ps in this timing.

The 20 worst ends at 0.909 ns (registers shortened to their module path)::

    -4.9  21  accumulate  array lane1 col2 product[1]   -> array lane0 col2 active[31]
    -1.9  26  accumulate  array lane3 col3 product[8]   -> array lane2 col3 active[31]
    -1.0  21  accumulate  array lane1 col2 product[1]   -> array lane0 col2 active[30]
    -0.3  22  accumulate  array lane1 col1 product[9]   -> array lane0 col1 active[31]
    -0.1  22  accumulate  array lane7 col0 product[9]   -> array lane7 col0 active[31]
     1.9  22  accumulate  array lane1 col1 product[9]   -> array lane0 col1 active[30]
     2.3  21  accumulate  array lane6 col3 product[6]   -> array lane7 col3 active[31]
     3.7  22  accumulate  array lane7 col0 product[9]   -> array lane7 col0 active[30]
     4.3  22  multiply    steer lane1 col3 wt_held[7]   -> array lane1 col3 product[15]
     4.5  20  accumulate  array lane1 col3 product[4]   -> array lane0 col3 active[31]
     4.9  23  accumulate  array lane5 col1 product[8]   -> array lane6 col1 active[31]
     5.2  20  accumulate  array lane5 col2 product[8]   -> array lane6 col2 active[31]
     5.8  21  accumulate  array lane6 col3 product[6]   -> array lane7 col3 active[30]
     6.7  20  multiply    steer lane3 col3 wt_held[4]   -> array lane3 col3 product[15]
     6.7  21  stream      act_stream head_window[11]    -> act_stream positions_left[9]
     6.8  21  scheduler   sched pending[25]             -> sched pending[101]
     7.0  23  accumulate  array lane5 col1 product[8]   -> array lane6 col1 active[30]
     7.0  26  accumulate  array lane5 col3 product[0]   -> array lane4 col3 active[31]
     7.5  21  accumulate  array lane5 col2 product[3]   -> array lane4 col2 active[30]
     7.8  18  multiply    steer lane0 col3 act_held[1]  -> array lane0 col3 product[14]

The columns are slack (ps), logic depth in cells, class, start and end. At
0.937 ns the same accumulate ends lead the list (23.1 to 32.5 ps), with the
first multiply end 11th. Each accumulator adds up to three products, its own
lane's and those of the lanes above and below it, so a product of lane 1
feeds the accumulator of lane 0.

Ends below 30 ps at 0.909 ns, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst (ps)
     - What it needs
   * - accumulate (product to ``active[30:31]``)
     - 60
     - -4.9
     - SLVT on the carry chain's LVT and RVT cells. The depth of 20 to 26
       cells of short local wires is logic, not wire, so buffering gains
       nothing; sizing helps only the few x1 cells that drive three or more
       loads.
   * - multiply (steering to ``product``)
     - 60
     - +4.3
     - SLVT on the partial-product tree where it falls below the margin.
   * - stream unpack
     - 86
     - +6.7
     - SLVT on the popcount and count logic where it falls below the margin.
   * - scheduler pick loop
     - 66
     - +6.8
     - SLVT on the pending-mask update where it falls below the margin.
   * - SRAM read, fill, command and drain ports, crossings
     - 0
     - above 30
     - Nothing.

None of the classes needs the clock tree: every end below the margin has a
data path of 18 or more cells, and the ECO can take its picoseconds from
those cells alone.

The 92 cells on the five failing paths at 0.909 ns::

    LVT x1 30   LVT x2 19   RVT x1 3   RVT x2 18   SLVT x1 18   SLVT x2 4

Hold at FF
----------

Hold WNS is +9.4 ps in both modes, over 16,169 ends (func) and 16,189
(shift). No end lies within 5 ps. The 20 worst ends, from 9.4 to 11.5 ps, are
scan paths from a flip-flop's QN straight into the next one's SI (17) and the
APB bridge's ``request_low`` registers on ``pclk`` (3). All have a logic depth
of 0, so a threshold swap on logic cells cannot shorten them.

The flow repairs hold with a margin of 10 ps on its own extraction. For the
20 worst ends, the flow's extraction reads from 0.1 ps below to 1.6 ps above
sign-off's (``hold_flow_against_signoff.txt``)::

    HOLD     9.4 ps sign-off    11.0 ps flow  gap   +1.6 ps  act_stream g_mask_bank[1].bank_end[21]/SI
    HOLD     9.9 ps sign-off    10.6 ps flow  gap   +0.7 ps  array lane6 col3 active[21]/SI
    HOLD    10.2 ps sign-off    10.5 ps flow  gap   +0.3 ps  array lane1 col2 shadow[21]/SI
    HOLD flow minus sign-off: from -0.1 to +1.6 ps over 20 ends

The ECO rounds time hold on sign-off's extraction itself, so this gap does not
enter their hold check.
