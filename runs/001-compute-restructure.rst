Compute units restructured for the pick loop
============================================

Run: synthesis of ``mxu_compute`` alone at the slow corner with a 0.909 ns
clock, RTL at 2b58a2b (before) and 251e5de (after).

The first compute RTL synthesized to 45,837 cells and missed the clock by
335 ps. Its worst path ran from the weight stream's mask head through the
popcount sums of the head positions, the offer count and the window's take
into the scheduler's pending bits, 27 levels. The stream's unpack logic sat
inside the scheduler's one-cycle loop because the window could take a
position in the same cycle it was unpacked.

The specification was changed so that the window takes positions only from
the registered queue heads. This uses the one edge of latency that the
requirements allow beyond the plan's six (read to accumulate is now seven
edges), and leaves throughput unchanged because the queue stage adds latency
only at the start of a tile. The streams now store each mask with its running
byte end, read their heads per way and keep the bytes in a ring.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Worst path after
   * - Scheduler
     - 4,676
     - 5,142
     - loop 845 ps in 22 levels (887 ps in 27 before)
   * - Activation stream
     - 11,391
     - 8,139
     - meets by the layout estimate
   * - Weight stream
     - 7,623
     - 4,952
     - meets by the layout estimate
   * - ``mxu_compute``
     - 45,837
     - 40,044
     - the pick loop, no margin at 0.909 ns

The loop has no margin left at 0.909 ns in synthesis. Placed timing of the
whole tile (run 002) is the figure that counts.
