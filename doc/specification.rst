Lavender-MXU specification
==========================

Lavender-MXU computes one output tile C = A x W of a signed INT8 matrix
product with INT32 results, where A is 8 x K and W is K x C. Both operands
arrive packed, as their nonzero values plus a bitmap, and the tile skips the
zero products of both. It is one flat block in the ASAP7 kit with 16 SRAM
macros, clocked by ``clk`` at 1.067 GHz, with an APB3 register port on
``pclk`` at 100 MHz. The ports, command and register formats are in the
interface guide. This page describes how the tile works,
cycle by cycle, and how it is laid out.

The parameter ``COLUMNS`` (written C) sets the array's width: 4 as built, 3 to
5 accepted. Throughput per column does not depend on C.

Data flow
---------

Fills write operand rows into two bank groups through the write ports. A
COMPUTE then starts two streams, one for each operand. Each stream reads its
bitmap rows and value rows, one row of each kind per cycle, and unpacks them
into a queue of dense positions (eight lanes, or C columns, with zeros where
the bitmap is clear). A four-slot window takes positions from both queues.
Each cycle the scheduler assigns to every processing element (PE) one pending
product from the window, the steering network brings its two operands to the
PE, and the product is added to the accumulator of its lane and column. When
the last position of a COMPUTE marked last has been accumulated, the
accumulator sets swap and the drain shifts the finished set into the result
banks, from which READ commands send it out on the drain link.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``mxu_fill``
     - Registers fill beats and writes one or two rows of one group.
   * - ``mxu_opbuf`` (x2)
     - One bank group: four value banks, two bitmap banks, the read port
       selection and the conflict flag.
   * - ``mxu_stream`` (x2)
     - Bitmap and value reads of one operand, unpacking, position queue.
   * - ``mxu_sched``
     - Window, pick, retire and intake. Cycle count and tile completion.
   * - ``mxu_steer``
     - Operand muxes in front of every PE (12:1 activation, 4:1 weight).
   * - ``mxu_pe``, ``mxu_array``
     - 8 x C PEs: multiply, product register, two accumulator sets.
   * - ``mxu_drain``
     - Shifts the finished set into the result banks, serves READ.
   * - ``mxu_cmd``
     - Command queue, decoder, sequencing and credits.
   * - ``mxu_regs``
     - Register slice in the ``clk`` domain and the cycle-count FIFO.
   * - ``mxu_apb``
     - APB3 slave on ``pclk`` and the ``pclk`` side of the bridge.
   * - wrappers
     - ``mxu_sram_1r1w_128x64``, ``mxu_sram_1r1w_64x64``,
       ``mxu_sram_1rw_128x64``, ``mxu_clock_gate``, ``mxu_sync``,
       ``mxu_reset_sync``

Cycle model
-----------

The tile's timing is fixed by the rules below, which the reference model
(model/) implements exactly. Every register updates at the rising edge of
``clk``. "Cycle t" is the time between edge t and edge t+1. Its decisions use
the state after edge t, and their results are the state after edge t+1.

Sizes: window W = 4 slots (1 when ``CTRL.window_enable`` is 0), position queue
8 entries per operand, mask FIFO 24 positions per operand, byte buffer 32
bytes per operand, at most 4 positions unpacked per operand per cycle.

**Start.** A COMPUTE starts at edge S. Its row addresses, K and the window
enable are fixed from then on. Both streams and the window are empty.

**Bitmap reads.** In cycle t a stream issues a read of its next bitmap row if
rows remain and ``masks + 8 * (in_flight + 1) <= 24``, where ``masks`` is the
number of positions in its mask FIFO and ``in_flight`` the number of bitmap
reads that it issued in cycles t-1 and t-2. The bank samples the address at
edge t+1, the read data register holds the row after edge t+2, and the row's
eight masks join the mask FIFO at edge t+3. At that edge the stream's count of
known value bytes grows by the number of set bits in the row (weight rows
counting bits 0 to C-1 of each byte only).

**Value reads.** In cycle t a stream issues a read of its next value row i if
``8 * i < known_bytes`` and ``buffered + 8 * (in_flight + 1) <= 32``, where
``buffered`` is the number of bytes in its byte buffer and ``in_flight`` the
number of value reads issued in cycles t-1 and t-2. The row is in the read
data register after edge t+2 and is unpacked in cycle t+2.

**Unpack.** In cycle t a stream's available bytes are its byte buffer followed
by the eight bytes of the value row in its read data register, if one arrived
at edge t. Let the masks at the head of the mask FIFO be m0, m1, ... and
n_j = popcount(m_j). The stream unpacks the largest number u of head positions
such that u <= 4, u <= the masks in the FIFO, u <= the positions of the tile
not yet unpacked, u <= 8 - (entries in its position queue), and
n_0 + ... + n_(u-1) <= available bytes. The bytes used leave the buffer, the
rest stay in it, and the u masks leave the mask FIFO at edge t+1.

**Pick.** In cycle t the scheduler works on the window after edge t: slots 0 to
w-1, slot 0 the oldest. Item (l, c, s) is pending when lane l of the
activation and column c of the weight are both set in slot s and the item has
not been picked. For each column c independently:

1. Each even PE (lanes 0, 2, 4, 6) takes its first pending candidate in this
   order: slot 0 before slot 1 and so on, and within a slot its own lane, then
   the lane below (r-1), then the lane above (r+1), where they exist.
2. If two even PEs r and r+2 chose the same item (it lies in lane r+1), PE r
   keeps it, and PE r+2 takes instead its oldest pending item of its own lane,
   if it has one.
3. The odd PEs (lanes 1, 3, 5, 7) then do the same among the items that the
   even PEs left: first pending candidate in the same order, and on a tie
   between PEs r and r+2 (lane r+1), PE r keeps it and PE r+2 takes its
   oldest pending own-lane item that is left, if any.

With the window disabled, W = 1 and a PE takes only its own lane's item.

**Retire and intake.** After the picks, the leading slots in which nothing is
pending (at most w) retire at edge t+1. The window then holds w - r slots,
and takes ``min(W - (w - r), a, b)`` new positions, where a and b are the
entries in the two position queues after edge t. They leave the queues and
enter in order behind the remaining slots at edge t+1. Positions unpacked in
cycle t join their queue at edge t+1, so a position spends at least one cycle
in its queue. The intake therefore depends only on registered queue counts,
which keeps the stream's unpack logic out of the scheduler's one-cycle loop.

**Products.** The PE that picks item (l, c, s) at edge t+1 multiplies
A-value (l, s) by W-value (c, s). The PE's operand registers load at edge
t+2, its product register at edge t+3, and accumulator (l, c) adds the product
at edge t+4. Up to three PEs (lanes l-1, l and l+1) may add to one accumulator
in the same edge.

**Completion.** The COMPUTE completes at the edge T at which its K-th
position retires. Its cycle count is T minus the edge at which its first
position entered the window. The next command starts at edge T+1 at the
earliest.

**Tile end.** The last products of a COMPUTE reach the accumulators at edge
T+3. If the COMPUTE is marked last, at edge T+4 the finished sums move to the
shadow set and the active set clears. The drain then shifts the shadow set
east one column per edge, from T+5 to T+4+C, and at each of these edges the
eastmost column's eight sums are written into four result rows, one in each
result bank. The swap and the drain use the finished COMPUTE's own result
block and last flag, although the next COMPUTE has started at edge T+1. The
shadow set is clear after edge T+4+C. A following COMPUTE
makes its first pick no earlier than edge T+7 and accumulates no earlier than
T+10, so it never meets the swap, and the drain always finishes before the
next swap. A swap therefore never waits.

**Latency.** Without contention (a position picked in its first cycle in the
window), the latency from the edge at which the bank samples a value row's
address (E0) to the edge at which the accumulator adds its product (E7) is
seven edges, the most that the requirements allow:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - value bank samples the read address
   * - E1
     - read data register
   * - E2
     - unpacked position enters the position queue
   * - E3
     - position enters the window
   * - E4
     - pick registered, position retires
   * - E5
     - operand registers
   * - E6
     - product register
   * - E7
     - accumulator

A position that waits in the queue or the window adds one edge for each cycle
of waiting. Pick to accumulate (E4 to E7) is always three edges. In a dense
tile each position enters the window one cycle after the previous one and
retires one edge after entering, so K=256 counts 256 cycles.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Workload (K = 256)
     - Cycle count, reference model
   * - dense, window on or off
     - 256
   * - 50% random density on both operands, window on
     - see runs/ (bound: 160)

Resets and clock domains
------------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
reset passes through ``mxu_reset_sync``: a two-stage synchronizer that
asserts asynchronously and releases on the clock, followed by two plain
flip-flops, so that the logic behind it sees assertion and release as timed,
synchronous signals. Flip-flops use synchronous reset, since the kit's scan
flip-flops have no asynchronous pins. The outputs ``fill_ready``,
``drain_valid``, ``cmd_credit``, ``apb_pready`` and ``apb_pslverr`` are gated
by the synchronizer's output, so that they fall as soon as the reset is
asserted.

The APB bridge carries a request toggle from ``pclk`` to ``clk`` through a
two-stage synchronizer, with address, write data and direction held stable
while the request is outstanding. The register slice performs the access and
returns an acknowledge toggle, with read data held stable, through another
two-stage synchronizer. A core-ready signal (the core out of reset) crosses to
``pclk`` the same way.

* While core-ready is low in ``pclk``, an access completes with
  ``apb_pslverr`` and no effect after exactly one wait state, because the
  slave registers its response.
* While ``rst_n`` holds the core in reset, the acknowledge toggle follows the
  synchronized request toggle, so that no access is replayed when it is
  released. An access that the reset interrupts is performed fully or not at
  all.
* ``presetn`` alone resets the APB slave's state machine and its outputs, but
  not the request toggle and the held address, data and direction. These are
  reset only while the core is also in reset (core-ready low). The core
  therefore never sees a toggle change that no access caused.
* After a short ``rst_n`` pulse the APB side can still see the core in reset
  for two or three ``pclk`` cycles while the core already runs. If
  ``presetn`` is asserted in that window, the cleared toggle reaches the core
  as a request. The held address and direction are cleared with it, so the
  core performs a read of ``CONFIG``, which has no effect.
* The APB side starts an access only when the acknowledge toggle equals its
  request toggle.

Both resets must be held for at least five cycles of ``pclk`` at power-up, so
that the bridge's toggles start equal.

Memories
--------

The operand banks are fakeregfile_128x64 (values) and fakeregfile_64x64
(bitmaps) macros, 1R1W with one clock for each port, both on ``clk``. The
result banks are fakeram7_128x64 macros, single-port. The kit ships no
simulation model that fits them, so the project has its own (tb/macros/). A
read and a write of the same row at one edge return the old row, and the
read output holds its last value while the read is disabled (``ren_in`` low,
or for the result banks ``ce_in`` low or ``we_in`` high). A register file
writes the bits whose ``wmask_in`` bit is 1 while ``wen_in`` is high, and the
tile writes whole rows. A result bank writes the whole row when ``ce_in`` and
``we_in`` are high and reads when ``ce_in`` is high and ``we_in`` low.

Test modes
----------

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. ``scan_en`` forces every clock gate on, and ``test_mode`` bypasses the
reset synchronizers so that the resets come straight from the pins. Every
flip-flop except the reset synchronizers' is on a scan chain. Chains hold one
clock domain each, are balanced, hold at most 1,000 flip-flops and are
stitched by location after global placement. No chain ends on a
synchronizer's first stage. ``func`` is the mission mode, with ``test_mode``
and ``scan_en`` at 0.
