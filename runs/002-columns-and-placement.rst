Column count and first placement
================================

Run: ``make synth floorplan place timing_place`` at COLUMNS 3, 4 and 5, RTL at
251e5de, eight threads. Timing is at the slow corner with scan flip-flops,
clock gates, 5% derate (10% on the typical-only SRAM views), 30 ps setup
uncertainty, ideal clocks and placement parasitics. SRAM timing rests on
typical-only views, so these figures are estimates.

The first placement at four columns missed 0.937 ns by 26.6 ps. Its worst
path was a chain of 14 ``FAx1`` full-adder cells in a PE's multiplier.
Barring ``FAx1`` in synthesis let it build the partial-product tree from
faster cells, which took the worst path to +13.6 ps at the cost of about 7%
more cells (47,133 to 50,596 synthesized). With the restructured compute units
the tile then placed as below.

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - Synthesized (flip-flops)
     - Placed
     - Die (um)
     - Utilization start / placed
     - WNS 0.937 / 0.909 ns (ps)
     - SLVT
   * - 3
     - 37,263 (6,307)
     - 39,840
     - 149.04
     - 50.2% / 50.9%
     - +39.3 / +11.3
     - 4.3%
   * - 4
     - 45,289 (7,329)
     - 48,268
     - 156.87
     - 50.2% / 51.0%
     - +27.0 / -1.0
     - 3.5%
   * - 5
     - 53,327 (8,351)
     - 56,744
     - 164.43
     - 50.0% / 50.9%
     - +42.6 / +14.6
     - 5.6%

Four columns come nearest the planned 48,000 cells and are kept. At four
columns the func mode has no failing endpoint at 0.937 ns (TNS 0), and shift
mode meets with 167.5 ps. At 0.909 ns one endpoint misses by 1.0 ps, a
popcount tree over the activation bitmap row feeding the stream's byte count
(24 levels), followed by the same tree into the mask FIFO's byte ends and by
the PE multiplier (22 levels, +7.0 ps). A trial global route showed five
gcell edges over their adjusted capacity, all with free tracks.

Not run: clock tree, hold, routing, DRC.
