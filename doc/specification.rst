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
by both outputs of the synchronizer: its second stage, so that they fall as
soon as the reset is asserted, and the retimed reset, so that they stay low
until the logic behind it has been reset. The retimed reset sees a pulse
that holds no clock edge only through the second stage, after the pulse has
ended, so for one cycle the logic behind it runs on with its state from
before the pulse. The second gate keeps that state off the ports. The
retiming flip-flops have no asynchronous clear, because the synchronous-reset
logic behind them must see assertion and release as timed signals.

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
* With each acknowledge the register slice returns a flag, held with the
  read data until the next request, that is set when the access was not
  performed because the core was in reset. The APB side ends such an access
  with ``apb_pslverr``, a read or a write alike, and ends every performed
  access normally. The flag is judged by the acknowledge alone, so the
  outcome does not depend on when the core-ready signal crosses into
  ``pclk``.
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

Outline
-------

The tile is square, and its size was solved from its contents. The
floorplan script (``flow/floorplan.tcl``) adds up the synthesized cells,
counting every flip-flop at the size of its scan twin, the macros at their
LEF sizes and an estimate of the taps, and solves for a
square core at a starting utilization of 50% (``TARGET_UTILIZATION``). The
outline it gave is the slot of the array and is fixed in the base's settings
(``DIE_AREA``, ``CORE_AREA``), so that a later netlist of slightly another
size keeps the slot. The floorplan check holds the start to within one point
of 50%, and the compact revision still solves its own outline with the
script. Layout figures on this page are from the release
run (run 006, layout from a clean checkout of commit d38388d, RTL of commit
a1a36f0) unless another run is named.

.. list-table:: Area at the start of the floorplan (run 006)
   :header-rows: 1
   :widths: 60 15 25

   * - Item
     - Count
     - Area (um2)
   * - Standard cells as synthesized
     - 45,619
     - 6,345.7
   * - Flip-flops grown to scan size (SDFH for DFFHQN, 0.0729 um2 each)
     - 7,321
     - 533.7
   * - ``fakeregfile_128x64``, 8.36 x 33.60 um
     - 8
     - 2,247.2
   * - ``fakeregfile_64x64``, 8.36 x 28.00 um
     - 4
     - 936.3
   * - ``fakeram7_128x64``, 16.72 x 21.60 um
     - 4
     - 1,444.6
   * - Taps (estimate)
     - 4,579
     - 133.5
   * - Total
     - 
     - 11,641.0

The tap estimate places one ``TAPCELL_ASAP7_75t_L`` (0.108 x 0.27 um) every
25 um (``TAP_DISTANCE``) along each row and one at each end, which gives
(side / 0.27) x (side / 25 + 2) taps. The script recomputes the side five
times with this estimate, and at 50% the core needs 23,282 um2, a side of
152.58 um. The side is rounded up to whole rows of 0.27 um, which gives 566
rows or 152.82 um (2,830 sites of 0.054 um). A margin of 2.16 um
(``CORE_MARGIN``, eight rows or 40 sites) on each side makes the die
157.14 um square.

.. list-table:: Outline (run 006)
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 152.82 x 152.82 um, 23,354.0 um2
   * - Die
     - 157.14 x 157.14 um, 24,693.0 um2
   * - Starting utilization (cells, taps and macros over the core)
     - 50.1%
   * - Routed utilization
     - 52.4%, with 51,631 cells of 7,464.8 um2

The floorplan adds 801 tie cells (35.0 um2). The macro keep-outs cut the 566
rows into 2,041 segments with a tap at each end, so 5,075 taps (148.0 um2)
are placed against the 4,579 estimated. The starting utilization is therefore
(6,914.4 + 148.0 + 4,628.1) / 23,354.0 = 50.1%, within the one point of the
target that the floorplan check allows. Placement, the clock tree and timing
repair take the cells from 46,418 to 51,631. You never set the die by hand.
When the cell count changes, the outline follows at the next floorplan, and
the same rule gave dies of 149.04, 156.87 and 164.43 um at 3, 4 and 5 columns
(run 002, before the RTL freeze).

Macro placement
---------------

Data crosses the tile from west to east. Fill beats arrive on the west edge
and are written into the operand banks, the streams read them, the array
accumulates in the east half of the core, and the drain writes the result
banks, from which READ sends the results out of the east edge. The twelve
operand banks therefore stand in a west band of four columns and the four
result banks in a band along the east edge.

.. list-table:: Macro positions (run 006, lower left to upper right, um)
   :header-rows: 1
   :widths: 22 24 34 20

   * - Column
     - x
     - Macros, south to north
     - Orientation
   * - 1 (weights)
     - 2.484 to 10.844
     - ``groups[1]`` value banks 0 and 1, bitmap bank 0
     - MY, pins east
   * - 2 (weights)
     - 18.036 to 26.396
     - ``groups[1]`` value banks 2 and 3, bitmap bank 1
     - MY, pins east
   * - 3 (activations)
     - 33.588 to 41.948
     - ``groups[0]`` value banks 0 and 1, bitmap bank 0
     - MY, pins east
   * - 4 (activations)
     - 49.140 to 57.500
     - ``groups[0]`` value banks 2 and 3, bitmap bank 1
     - MY, pins east
   * - Result banks
     - 128.466 to 145.186
     - ``drain.result_banks`` 0 to 3
     - R0, pins west

In each operand column the value banks lie at y 2.16 to 35.76 and 40.80 to
74.40 um and the bitmap bank at 79.44 to 107.44 um. The result banks
(four of 21.6 um and three gaps, 101.5 um) are centred on the east edge, from
y 27.89 to 129.41 um. The 47.5 um of core above the west band holds the
command queue, the register slice and the APB slave, next to their pins on
the north edge.

The weight group (``groups[1]``, set by ``WEIGHT_GROUP_NAME``) takes the two
outer columns and the activation group (``groups[0]``) the two inner ones,
because the activation side carries more logic and the critical paths. Its
stream unpacks eight lanes against the weight stream's C columns (8,139
against 4,952 cells in run 001), its values reach every PE through 12:1
steering muxes against the weights' 4:1, and its bitmap popcount tree was the
worst path at 0.909 ns in run 002. Inside, its banks are one group width
(2 x 15.55 = 31.1 um) nearer the array. Group 0 normally holds activations
(interface guide, Operand buffers).

The kit's LEFs put every signal pin of the three macros on M4 along the west
face. Mirrored (MY), the operand banks face their pins east, towards their
channel and the array. The west face of column 1 lies 0.32 um inside the core
and needs no channel. The result banks stay unmirrored (R0) with their pins
facing west, towards the array whose eastmost column writes them. Wires from
the array side to the drain's output registers east of the banks pass through
the gaps or over the banks on M5 to M7, since the macros block M1 to M4 only.

.. list-table:: Channels and gaps (run 006)
   :header-rows: 1
   :widths: 34 22 14 30

   * - Space
     - Setting
     - Placed (um)
     - Rows inside the 1.0 um keep-outs
   * - Between operand columns
     - ``MACRO_CHANNEL`` = 7.0
     - 7.19
     - 5.19 um wide (96 sites)
   * - Between macros of a column or of the result band
     - ``MACRO_GAP`` = 5.0
     - 5.04
     - 3.04 um tall (11 rows)
   * - Result banks to the core's east edge
     - ``RESULT_EDGE_GAP`` = 10.0
     - 9.79
     - 8.79 um wide

Each macro carries a row keep-out of 1.0 um on every side
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``). A channel is two keep-outs
and 5.0 um of rows, and faces the 628 signal pins of the column to its west
(210 on each value bank, 208 on the bitmap bank). The channels hold most of
the cells on the banks' pin nets, 83% of their cell connections in run 006. A
gap faces no pins and is the 5 um that the floorplan check requires between
any two macros. It lets horizontal wires cross the band on M2 and M4 (105 M4
tracks for each gap). Over the macros a horizontal wire can only use M6,
since M8 carries power alone, and the eight gcell edges that global routing
left over capacity on M6 (runs 004 and 006) all lie at the faces of the
operand columns, between x 25.7 and 57.0 um.

The placement script snaps each corner to the site grid in x (0.054 um) and
to the M4 track grid in y (0.048 um), never below the point asked for. It
then steps the macro east one site at a time until no M5 track runs over its
M4 signal pins, because a via from such a track lands 24 nm from the macro's
own M4 supply bars and breaks spacing at every pin (857 router violations
before the step, run 004). That is why the channels come out 0.19 um wider
than set and the result band 0.21 um nearer the edge.

The strip between the result banks and the east edge holds the drain's
output registers across from the drain pins. In run 006 the 128
``drain_data`` registers lie at x 147.1 to 153.1 um and y 60.5 to 92.9 um,
against pins at y 61.6 to 90.1 um, so every drain output leaves over a few
microns of wire and crosses no macro.

Pins
----

Each link has the edge that faces its neighbour. The fill link comes from the
L2 on the west, the drain link goes to the vector unit on the east, and the
command link from the tile sequencer and the APB port come from the north.
Another tile abuts the south edge, so it has no pin, and the pin placement
also bars the south edge (``PLACE_PINS_ARGS = -exclude bottom:*``) for any
port without a side. The pin placer puts each pin along its edge near its
logic.

.. list-table:: Pins (run 028)
   :header-rows: 1
   :widths: 10 8 60 8 14

   * - Edge
     - Layer
     - Ports
     - Count
     - Position (um)
   * - West
     - M4
     - ``fill_valid``, ``fill_addr[11:0]``, ``fill_data[127:0]``,
       ``fill_ready``
     - 142
     - y 38.0 to 154.9
   * - East
     - M4
     - ``drain_valid``, ``drain_data[127:0]``, ``drain_last``,
       ``drain_ready``
     - 131
     - y 72.5 to 154.2
   * - North
     - M5
     - ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_credit``
     - 66
     - x 0.8 to 70.6
   * - North
     - M5
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[7:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - 77
     - x 2.1 to 156.3
   * - North
     - M5
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 4
     - x 40.7 to 66.7
   * - North
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 24
     - x 39.8 to 126.4
   * - South
     - 
     - none
     - 0
     - 
   * - Mesh
     - M8, M9
     - ``VDD``, ``VSS``
     - 2
     - every M9 strap

The signal pins are 0.084 x 0.024 um shapes on M4 on the west and east edges,
whose tracks run horizontally, and 0.024 x 0.084 um on M5 on the north edge,
whose tracks run vertically. Both lie below M7, the top signal layer. The
supply pins are the M9 mesh straps themselves, with their ends on M8 at the
west and east edges. ``clk`` enters at x 66.7 um, ``pclk`` at 40.7 um, and
``scan_en`` at 87.8 um. The pin placer follows the placement, so every
layout of the base puts the pins of its own, and the revisions in the slot
take them from it. The positions of release 1.7 differ from those of
earlier releases along every edge, so the top must take the new abstract.

Clock tree
----------

Each clock has one tree from its pin, built after placement. Its root is a
``BUFx12_ASAP7_75t_L``, and it may use ``BUFx12``, ``BUFx8``, ``BUFx6f`` and
``BUFx4`` in LVT (``CTS_ARGS``). The trunks are costed on M4 and M5, the
layers that global routing gives the clock nets. The skew bound of 40 ps
(``-max_skew``) keeps the registers at the ports within 5% of the period of
their mean arrival (46.9 ps at 0.937 ns, 45.5 ps at 0.909 ns), as the port
budgets below assume. Without the bound the tree builder spends skew on
timing.

.. list-table:: Clock trees (run 006)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
   * - ``clk``
     - 7,266 registers, many behind the 169 clock gates, and 16 SRAMs
     - 434 (410 at the leaves), and one ``BUFx6f`` for each SRAM
     - 5 to 6
   * - ``pclk``
     - 59 registers
     - 7
     - 3

The SRAM clock pins are taken off ``clk`` before the tree is built, because
the tree builder would otherwise give the macros a tree of their own, clocked
well ahead of the registers. After the tree each macro gets a ``BUFx6f``
placed 2 um from its clock pins, fed from the input net of the nearest leaf
buffer of the register tree, and each such net feeds one SRAM at most. The
macro is then one buffer level from the same point as the registers of that
leaf. In run 004, with the pins hung directly on leaf nets, the SRAM clock
slew was 500 ps and their insertion 559 ps, and hold repair added 4,400
buffers against 2,700 with the buffers. Setup and hold are repaired at both
corners once the pins are back on the tree.

Insertion is the latest arrival of the rising edge at a clock pin with the
late derate. It must stay at or below 350 ps at every corner, at the
registers and at the SRAM clock pins.

.. list-table:: Insertion and skew of ``clk`` (ps)
   :header-rows: 1

   * - Corner
     - Registers, latest (mean)
     - Skew, late to late
     - SRAM clock pins
     - ``pclk`` registers
     - Source
   * - SS
     - 259.6 (247.9)
     - 24.0
     - 258.6 to 308.3
     - 87.9
     - run 006
   * - TT
     - 193.4 (183.4)
     - 21.2
     - 188.1 to 229.2
     - 64.0
     - run 006 layout, measured at TT
   * - FF
     - 158.0 (147.3)
     - 21.5
     - 148.3 to 184.4
     - 51.1
     - run 006

The latest arrival anywhere is 308.3 ps, 41.7 ps under the limit, at SS on
value bank 2 of the weight group, whose feed comes from a leaf buffer 96 um
away. The TT figures were measured on the routed layout of run 006 with the
clock report and the typical libraries, and are not in the run record. The
arrival at the SRAM pins uses the macros' typical pin loads at every corner, so
those figures are estimates. The write and read clock pins of a register file
share one net, and their arrivals agree within 1 ps. Sign-off measured the port
registers within 9.9 ps of their mean arrival at SS (run 006).

Power grid
----------

The grid runs from the cell rails on M1 to a mesh on M8 and M9, where the
supply pins lie. Signals are routed on M2 to M7, so M7 carries sparse straps
beside signals and M8 and M9 carry power alone.

.. list-table:: Power grid layers
   :header-rows: 1
   :widths: 10 14 14 16 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - Cell rails along every row, VDD and VSS alternating every 0.27 um.
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - Second rail over each M1 rail.
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps, VDD and VSS 0.072 um apart, joined to the rails through M3
       and M4.
   * - M5 over macros
     - vertical
     - 0.12
     - 2.7
     - Straps across each macro that feed its M4 supply bars.
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps, 0.096 um apart.
   * - M7
     - vertical
     - 0.544
     - 21.6
     - Sparse straps, 0.32 um apart, among the top signal layer's tracks
       (a pair takes 1.41 um of every 21.6 um, 6.5% of the layer).
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - Mesh, 1.0 um apart, power only.
   * - M9
     - vertical
     - 1.6
     - 21.6
     - Mesh, 1.0 um apart, power only. Bumps land here. Two more pairs
       under the bump columns at x = 125 and 150 um (below).

The vias from M6 to M7 and from M8 to M9 are laid at a cut pitch of 0.078
and 0.114 um, because the default via arrays break the V6 and V8 spacing
rules.

The bumps are assumed on a 50 um pitch for each rail, continuous across the
tiles of the array. VSS bumps sit on the 50 um grid from the tile's origin
and are shared with the neighbours at the edges, and VDD bumps are offset by
25 um in x and y. Each bump is a 16 um pad that feeds the nearest M9 strap of
its rail at three points 8 um apart. In this tile 9 VDD pads feed 27 points,
and the 16 VSS pads that touch it feed 36.

The mesh's VSS and VDD M9 straps stand in pairs 2.6 um centre to centre,
every 21.6 um, and two of the bump map's columns miss their strap: the VDD
bumps at x = 125 um, whose nearest VDD strap of the mesh is at 116.76 um,
8.24 um from the pad's centre and past its 8 um half-width, and the VSS
bumps at x = 150 um, whose nearest VSS strap is at 135.76 um. Each of these
columns gets a pair at the mesh's spacing, with its own rail under the bump:
VSS at 122.4 um and VDD at 125.0 um, and VSS at 150.0 um and VDD at
152.6 um, each joined to the M8 straps of its net and made a supply pin like
every M9 strap. The grid builder refuses a strap of one net alone at an
offset off the mesh's pitch, which is why each goes in as a pair. Every pad
then lies over a strap of its own rail, each rail has nine M9 straps, and
the sign-off supply points stand on the straps under the pads
(``signoff/mxu_slot_straps.toml``). Every revision in the slot has this
grid, so all present one M9 power pattern to the top. ``make check_straps``
counts each net's M9 straps on the floorplan and fails unless every bump
column of each rail has a strap of its rail under its pad. Each 1R1W register file is assumed
to take 1.2 mW and each single-port result bank 0.8 mW (17.6 mW for the 16),
because the kit's views carry only placeholder power. The static drop must
stay at or below 3% of each rail at SS.

.. list-table:: Power and static IR drop at SS, 0.63 V (run 006, estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload
     - 30.4 mW, of which 17.6 mW assumed for the macros
   * - Drop, VDD
     - 2.46% (15.5 mV), at (13.1, 33.8) um
   * - Drop, VSS
     - 2.00% (12.6 mV), at (27.8, 34.0) um

Both worst points lie in the weight group's channels near the south-west
corner. The figures rest on the assumed macro power and the SRAMs'
typical-only views, so they are estimates.

Timing budgets
--------------

Setup is budgeted at the SS corner and hold at FF, the worst corner for
each, in both modes (``func`` and ``shift``). Both clocks have a setup
uncertainty of 30 ps and a hold uncertainty of 8 ps, and every cell and wire
is derated by 5% late and 5% early for on-chip variation. Most registers are
``SDFHx1_ASAP7_75t_R`` scan flip-flops. With their clock-to-output and setup
time at SS (40 ps clock slew, 20 ps data slew, 3 fF load), a register stage
leaves the following for logic and wire. Use these figures when you add logic
to a stage.

.. list-table:: Logic per register stage at SS (ps)
   :header-rows: 1

   * - Item
     - 0.937 ns
     - 0.909 ns
   * - Period
     - 937
     - 909
   * - Setup uncertainty
     - -30
     - -30
   * - Setup time
     - -27
     - -27
   * - Late derate on clock-to-output, logic and wire (5%)
     - -42
     - -41
   * - Clock-to-output
     - -106
     - -106
   * - Left for logic and wire
     - 732
     - 705

The clock's own derate and skew come on top. On the worst path of the run 006
layout with the flow's extraction, from a PE's product register to an
accumulator register through 21 cells, they took a further 18 ps. Sign-off
measured +27.5 ps of setup slack at 0.937 ns (run 006), and the routed base
misses 0.909 ns by 15.2 ps on 21 endpoints (run 004).

Port budgets give the share of the period that lies outside the tile. They
count from the mean clock arrival at the registers, so the tree's insertion
does not eat into them. Input delays have a minimum of 0, every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table:: Port budgets and what they leave inside (SS, ps)
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Link
     - Outside
     - Input to register, 0.937 ns
     - Register to output, 0.937 ns
     - Input to register, 0.909 ns
     - Register to output, 0.909 ns
   * - Fill
     - 45%
     - 437
     - 356
     - 422
     - 342
   * - Command
     - 50%
     - 392
     - 312
     - 379
     - 298
   * - Drain
     - 40%
     - 481
     - 401
     - 465
     - 385
   * - APB
     - 50% of 10 ns
     - 4,708
     - 4,627
     - 4,708
     - 4,627

An input path has ``(period - outside - 30 - 27) / 1.05`` for its wire and
logic to the first register. An output path has
``(period - outside - 30) / 1.05 - 106`` after the clock-to-output of its last
register. The clock-domain crossings and the reset inputs are bounded to one
core period (0.937 ns) instead, and have no hold check.

The SRAM macros have a typical view only, so at SS and FF their own delays are
derated by 10% each way (1.10 late, 0.90 early) in place of a slow and a fast
view. Every path through an SRAM is therefore an estimate.

The flow repairs hold to a slack of at least 10 ps beyond the 8 ps
uncertainty (``HOLD_SLACK_MARGIN``), to cover the difference between its
parasitics and sign-off's own extraction. After routing the worst hold slack
at FF was +10.5 ps by the flow's extraction (run 004). Sign-off found +9.4 ps
(run 006), at the scan input of a mask-bank register in the activation
stream.

Scan chains
-----------

Scan flip-flops replace the plain flip-flops after the floorplan, and the
chains are stitched once a first global placement gives their positions. Each
domain's flip-flops are sorted along horizontal bands from south to north,
west to east in one band and east to west in the next. The number of bands is
the square root of half the flip-flop count, rounded. The sorted list is then
cut into chains whose lengths differ by one at most.

.. list-table:: Scan chains (run 006)
   :header-rows: 1
   :widths: 12 10 18 22 38

   * - Chains
     - Clock
     - Flip-flops each
     - Ports
     - Order
   * - 0 to 4
     - ``clk``
     - 727
     - ``scan_in`` and ``scan_out`` 0 to 4
     - 60 bands of 2.55 um, about six bands (15 um) to a chain at
       stitching, chain 0 in the south
   * - 5 to 9
     - ``clk``
     - 726
     - ``scan_in`` and ``scan_out`` 5 to 9
     - as above, chain 9 in the north
   * - 10
     - ``pclk``
     - 57
     - ``scan_in[10]``, ``scan_out[10]``
     - 5 bands over the APB slave

The 7,322 scan flip-flops are every flip-flop but the two synchronizing stages
of each reset synchronizer (four in all). Chain 10 holds the APB slave's 55
flip-flops and the two behind the APB reset synchronizer, in the north-west
corner. Each flip-flop feeds its ``QN`` to the next scan input, so a chain of
odd length (0 to 4 and 10) returns its data inverted at ``scan_out``. At
stitching the chains ran 1,109 to 1,431 um from flip-flop to flip-flop (chain
10, 153 um). The stitching writes the chains into a chain file, which the
floorplan check compares with the layout, and the scan shift run traces the
chains in the routed netlist.

Shift runs both clocks at 10 ns (100 MHz), with ``test_mode`` and ``scan_en``
held at 1 and both resets held released. Every port, the scan ports included,
has 50% of the shift period outside the tile, from the mean clock arrival of
its own clock, and the crossings keep their bound of one core period. A chain
of 727 loads in 7.27 us. In run 006 shift mode met setup by 297.8 ps at SS and
hold by 9.4 ps at FF, and a pattern through every chain was read back without
error.

The 1.2 GHz revision
--------------------

The third revision runs the core clock at 1.2 GHz (0.833 ns) for the next
speed grade, which pairs with 9,600 MT/s memory parts. It has the base's RTL
and function, and it drops into the same slot of the array:
the outline, pins, pin order, macro placement and bump map are the base's.
Synthesis, placement, clock tree and routing are its own, because the ECO's
rules (3% of the instances, clock tree frozen) cannot give the 76 ps that
0.833 ns takes beyond 0.909 ns. Every target of the base holds for it, with
the period at 0.833 ns.

Logic per register stage
~~~~~~~~~~~~~~~~~~~~~~~~

The stage budget of section Timing budgets, at the shorter period:

.. list-table:: Logic per register stage at SS (ps)
   :header-rows: 1

   * - Item
     - 0.937 ns
     - 0.909 ns
     - 0.833 ns
   * - Period
     - 937
     - 909
     - 833
   * - Setup uncertainty
     - -30
     - -30
     - -30
   * - Setup time
     - -27
     - -27
     - -27
   * - Late derate on clock-to-output, logic and wire (5%)
     - -42
     - -41
     - -37
   * - Clock-to-output
     - -106
     - -106
     - -106
   * - Left for logic and wire
     - 732
     - 705
     - 633

A stage loses 99 ps of logic against the base, 14% of what the base leaves.
The port budgets shrink with the period, since they are shares of it:

.. list-table:: What the port budgets leave inside at 0.833 ns (SS, ps)
   :header-rows: 1

   * - Link
     - Outside
     - Input to register
     - Register to output
   * - Fill
     - 45% (374.9)
     - 382
     - 302
   * - Command
     - 50% (416.5)
     - 342
     - 262
   * - Drain
     - 40% (333.2)
     - 422
     - 341
   * - APB
     - 50% of 10 ns
     - 4,708
     - 4,627

The crossings and the reset inputs are bounded to one core period, now
0.833 ns.

Path classes
~~~~~~~~~~~~

The routed base, timed at 0.833 ns on sign-off's extraction (run 010),
misses by 80.9 ps, with 820 of 16,417 ends failing. Four classes fail, each
a chain of 18 to 26 cells of local logic between two registers: the
accumulators (product register to ``active``, 199 ends, worst -80.9 ps), the
multipliers (steering register to ``product``, 109 ends, -71.7 ps), the
stream unpack logic (343 ends, -69.3 ps) and the scheduler's pick loop (167
ends, -69.2 ps). The ports, SRAM reads and crossings keep 33 ps or more.

Each failing class needs faster logic, not another clock or placement. The
adders, partial-product trees and popcounts are built for the shorter period
by synthesis, and the remaining shortfall is taken by threshold voltage. The
scheduler's pick loop makes one decision a cycle, so no register can move
into it, and it closes on cell speed alone. The clock tree does not enter.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is unrestricted and SLVT is held to 32% of the cells. Synthesis picks
each cell's Vt from all three libraries for the 0.833 ns clock, and the
layout's repair swaps Vt where a path is still short and back where slack is
left. As in the base, the clock tree is built of LVT buffers, and repair may
swap a scan flip-flop or a clock gate to another Vt where its path needs it.
SLVT is planned for the cells of the four failing classes only: the cells on the failing paths of run 010 are 6.5% of the design, and
synthesis for 0.833 ns gives 8.3% SLVT by its estimate. The plan is about
10% SLVT after repair, a third of the limit, and ``make utilization_route``
fails above 32%.

Synthesis
~~~~~~~~~

Synthesis runs with the base's script and settings, with the clock at
0.833 ns. It keeps registers by name and polarity as for the base, so that
the equivalence check and sign-off's RTL check pair the registers. A target
below the period is of no use: at 0.780 ns the synthesis estimate misses on
the reset synchronizer to ``cmd_credit`` (a port path), by 35 ps, and the
logic inside comes out the same. At 0.833 ns it estimates the clock met with
2 ps to spare, with 45,389 cells.

Placement and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at the base's 157.14 um square with the 152.82 um core,
instead of being solved from the netlist's area, and every signal pin takes
the shape and place that it has in the base's routed layout. The macros are
placed by the base's script, which places them from the core's edges, so
they land where the base has them, and the power grid is the base's. Since
the pins are fixed before placement, the first global placement that the scan
stitching needs is run by the revision's own hook. Placement density (0.62),
timing-driven and routability-driven placement and the repair margins are the
base's. At 0.833 ns the starting utilization stays within one point of 50%.

Clock tree
~~~~~~~~~~

The tree is built with the base's settings. Insertion must stay at or below
350 ps at SS, TT and FF, at the registers and at the SRAM clock pins. The
skew bound of 40 ps keeps the port registers within 5% of the period of their
mean arrival, 41.7 ps at 0.833 ns, which sign-off checks.

Hold
~~~~

Faster cells shorten the shortest paths too, so more hold buffers are
expected at FF. The flow repairs hold to 10 ps beyond the uncertainty, as in
the base, and sign-off's hold at FF must stay above 0.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

The standard cells took 12.8 mW of the base's 30.4 mW on the workload
(switching and internal 12.5 mW, leakage 0.3 mW at SS), and the macros the
17.6 mW that the specification assumes. At 1.2 GHz the cells' dynamic power
rises with the clock, by 12.5%, to about 14.1 mW. More LVT and SLVT cells
raise leakage: in the base at SS an SLVT cell leaked about 40 times as much
as an RVT cell on average and an LVT cell about 6 times, so 10% SLVT and 25%
LVT take leakage to about 0.6 mW. The macro power stays at the
specification's figures, so the plan is about 32.3 mW and a static drop of
about 2.6% on VDD against the limit of 3%, since the drop scales with the
current on an unchanged grid. The macros' own dynamic power would rise by
the same 12.5% at 1.2 GHz, to 19.8 mW, if their assumed figures hold at
1.067 GHz; that would add about 2.2 mW and take the drop to about 2.8%. This is an open estimate, because
the kit has no real power model for the SRAMs. The grid stays the base's
unless the drop needs more, and any change keeps the M9 straps under the
bumps, so that the supply points stay on the bump map.

Outcome
~~~~~~~

The first layout met every target (run 011, and release run 013 at commit
1884783): setup +13.0 ps at SS and hold +9.3 ps at FF, SLVT 7.8% of the
cells against the planned 10%, 32.4 mW and a drop of 2.56% (VDD) against the
planned 32.3 mW and 2.6%, and insertion at most 322.8 ps at SS, at an SRAM
clock pin. The outline, pins and macros are the base's, and the grid is
unchanged.

Stepping B
----------

Stepping B is the 1.2 GHz revision with three changes that software sees,
made after the RTL freeze as a functional ECO on the 1.2 GHz revision's
routed database. Opcode 00 becomes NOP, a fence, an APB access to an unmapped
offset is refused, and ``CONFIG`` bits 31:24 give the stepping (section
Registers of the interface guide). Its part is the same drop-in as the 1.2 GHz
revision: the outline, pins, pin order, placement of every released cell,
clock tree and clock period stay as released.

RTL patch
~~~~~~~~~

The RTL in ``rtl/`` stays that of every other revision, so that the 1.2 GHz
database rebuilds. ``eco/stepping_b/rtl.patch`` is applied by make to a copy
in ``build/stepping_b/``, and ``design_1200b.json`` names that copy. The
patch changes two units and adds no register. Every other line of stepping
B's sources, the reset logic included, is the base's RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - Command unit
     - A NOP waits at the head of the queue exactly as a READ does, for
       ``results_pending``. NOP and unknown commands both complete at their
       start through the existing ``unknown_done`` register, and only opcode 11
       sets ``bad_command``.
   * - APB slave
     - Offsets 0x18 and up join the refusal that the core-ready signal already
       gives, and never start a request. Bit 24 of ``apb_prdata`` is 1 when
       the held request address is 0 (``CONFIG``).

The register slice needs no change. An unmapped access never reaches it, and
the bridge carries 24 of the 32 read bits with no spare bit for the stepping,
so a stepping bit sent from the core would need a new register on each side
of the crossing. The APB slave holds the address of the access until the next
one, so it can decode ``CONFIG`` itself. The read of bit 24 is a path from
six ``pclk`` flip-flops to the port, well inside the APB output budget.

Netlist and layout
~~~~~~~~~~~~~~~~~~

The change is made on the released netlist, gate by gate, not by a new
synthesis. The cones are found by their function: a bit-parallel simulation
of the released netlist from random register states gives every net a
signature, which is matched against the RTL's dispatch, unknown-command,
start and refusal terms written over the registers' states. The dispatch
gate of the 1.2 GHz netlist ANDs the decoded READ at the head of the queue
with the pending results. A READ or a NOP is an opcode whose low bit is 0,
so an inverter of the low bit takes the decoded READ's pin and opcode 00
waits as 10 does. The change takes 11 new cells and one removed tie cell:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Cell
     - Kind
     - Function
   * - ``eco_read_or_nop``
     - INVx1
     - A READ or a NOP at the head of the queue, for the dispatch gate
   * - ``eco_opcode_high``
     - INVx1
     - Opcode bit 49 at the head, from its inverted net
   * - ``eco_bad_command``
     - AND2x2
     - Sets ``STATUS.bad_command`` for opcode 11 only
   * - ``eco_unmapped_high``
     - OR3x1
     - Offsets 0x20 and up
   * - ``eco_unmapped``
     - AO21x1
     - Offsets 0x18 and up
   * - ``eco_mapped``
     - INVx1
     - Offsets below 0x18
   * - ``eco_start``
     - AND2x2
     - Starts a request only at a mapped offset
   * - ``eco_refuse``
     - AO21x1
     - Refuses while the core is in reset or at an unmapped offset
   * - ``eco_config_low``, ``eco_config``
     - AND5x1, AND2x2
     - Decode the held address 0 (``CONFIG``) for ``apb_prdata[24]``
   * - ``eco_config_output``
     - BUFx2
     - Drives ``apb_prdata[24]`` in place of its tie cell, as an output
       buffer drives every other output

The layout stage rebuilds the 1.2 GHz database, checks that its DEF is the
one that is signed off (``eco/stepping_b/start.sha256``), and locks every
cell. The new cells go into
free sites next to their neighbours, and only the fill and decap cells that
they cover are taken out. Only the nets whose pins changed are routed again.
Timing repair may use threshold swaps and new buffers in free sites, never a
larger drive, because a wider cell would move a neighbour.

Equivalence
~~~~~~~~~~~

The changed netlist is proved equal to the patched RTL. Against the released
netlist, the compare points that must change are listed in
``eco/stepping_b/changed_points.txt`` with the reason for each group, and the
check fails on any other difference: the four command entries and the queue
pointers and count (a NOP waits, so the queue moves at other edges),
``running_last``, ``unknown_done`` and ``STATUS`` bits 2 and 3, the APB
slave's ``busy``, ``ready``, ``error``, request toggle and request clock gate
enable, and ``apb_prdata[24]``.

Metal-only
~~~~~~~~~~

A change of the metal layers alone would have needed spare cells placed in
the base layers before tapeout: one AND5, three AND2, two AO21, one OR3,
three INV and one BUF, 11 cells of the kinds above, three near the command
unit and eight near the APB slave. The 11 reconnected pins and the removed tie cell
need no spare. No spare cells are placed in the released layout, because every
cell in it must serve the function.

The compact revision
--------------------

The compact revision lays out the base's function in a smaller die for the
accelerator's next part, which carries the same 512 tiles at 1.067 GHz
beside 8,533 MT/s memory parts. Its RTL is the base's, with four columns
(stepping 0), and software sees the base exactly. The clocks, modes,
port budgets and every target of the base hold for it, with one exception:
its starting utilization is 65%, not 50%, and its die area must stay at or
below 19,300 um2. It is not a drop-in for the base's slot, since its outline,
pin positions and bump map differ. Figures in this section come from run 016
(its fifth attempt, the layout of commit 6b36f8d) unless another run is
named.

Outline
~~~~~~~

The floorplan script's rule is unchanged but for the target. The starting
content is the base's:

.. list-table:: Starting content and outline at 65%
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized cells, flip-flops at scan size (7,321)
     - 6,879.4
   * - Macros
     - 4,628.1
   * - Taps, estimate at this side
     - 106.1
   * - Total
     - 11,613.6
   * - Core at 65%
     - 17,867, a side of 133.67 um
   * - Core, rounded up to 496 rows of 0.27 um
     - 133.92 x 133.92 um, 17,934.6
   * - Die, with the 2.16 um margin
     - 138.24 x 138.24 um, 19,110.3

The die is 22.6% smaller than the base's 24,693 um2. The limit of 19,300 um2
leaves two rows of margin (498 rows give 19,260 um2). The floorplan check
reads the target from the revision's flow settings and holds the starting
utilization to one point of 65%. It read 65.1% (cells 6,914.4, taps 131.6,
macros 4,628.1 um2). The table holds run 016's netlist. The netlist of
release 1.7 is 50 um2 smaller at scan size, so the same
rule gives a core of 133.38 um and a die of 137.70 um (18,961 um2, 23.2%
below the base's), with the pins at 0.8763 of the base's positions and a
start of 65.3% (run 028).

The rows outside the macros and their 1 um keep-outs cover about 11,975 um2,
so the cells and taps fill about 59% of them at the start (41% in the base)
and 63% once routed (44% in the base). The placement density
(``PLACE_DENSITY``) is therefore 0.70, not the base's 0.62. The band's
channels are held to 20% of their area (below), which leaves about two thirds
of the other rows filled at the start, and 0.70 gives the clock tree and
repair buffers a few points on top.

Macro arrangement
~~~~~~~~~~~~~~~~~

The base's band of four columns of three operand banks is 105.3 um tall, so
in the 133.92 um core it leaves 28.6 um above it, against 47.5 um in the
base. That strip is 55.3 um wide (1,580 um2) and takes the command queue,
register slice, APB slave and the weight stream's northern part, whose cells
take about 770 um2 in the base's routed layout, about half the strip. The
band therefore keeps its columns, order and orientation: weights in the two
outer columns, activations in the two inner ones, every bank mirrored with
its pins facing east, and the result banks stacked at the east edge with
their pins facing the drain logic. An arrangement with the groups
interleaved, so that the write data shared by the two groups crosses one
column instead of two, was placed and gave more global-route overflow (run
016), because the activation read data then crosses two columns.

Channels and gaps
~~~~~~~~~~~~~~~~~

The channels between the columns (7 um, 7.19 um once the macros snap to the
pin tracks) and the gaps between stacked banks (5 um) keep the base's sizes.
In the base's routed layout the three channels held 1,318 to 1,925 cells,
195 to 240 um2 or 26 to 32% of their area, among them 58 to 532 hold buffers
at the pin faces. 240 um2 in a 105.3 um channel at 40% fill needs 5.7 um, so
7 um holds the pin nets with room to spare. Across the band, M6 is the only
horizontal layer over the banks. A column carries about 1,400 M6 tracks clear
of the grid's straps, and at most 444 nets cross one (``scripts/report_band.py``
on the base), so the crossings do not set the size either.

What does matter is the logic that the placer puts in the channels. At 65%
it filled them to 32 to 43%, and global routing then overflowed M6 at the
pin faces, where the pin escapes, the crossings and the hold buffers meet. A
soft partial blockage over each channel (``CHANNEL_DENSITY``, 20%) holds
general logic back during global placement and is taken off before detailed
placement, so repair buffers can still go in. The channels end at 9 to 13%
routed.

Pins
~~~~

Each edge keeps the base's ports in the base's order. The pins take the
base's positions scaled by 138.24 / 157.14 = 0.8797 along their edge and the
base's layer and shape, and a pin whose place is taken moves to the next free
track, at least two tracks (0.096 um) from the one before, the pin placer's
minimum in the base.

.. list-table:: Pins of the compact revision
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West (fill)
     - M4
     - 142
     - 34.3 to 94.3
   * - East (drain)
     - M4
     - 131
     - 54.2 to 104.0
   * - North (command, APB, clocks, resets, test)
     - M5
     - 171
     - 0.7 to 137.8
   * - South
     - 
     - 0
     - 

Clock tree
~~~~~~~~~~

The tree is built with the base's settings. Two changes remove causes of
hold buffers. Once the tree stands, each scan chain is ordered again along
its leaves: its flops keep their chain, so the chains stay balanced and
within one clock domain, but they are taken leaf by leaf, each leaf's flops
nearest first. Neighbours on one leaf net see the same edge, so their shift
path needs no hold buffer. The base's chains had 41.6% of their neighbours on
one leaf, and every one of its 816 scan-shift hold buffers sat between
neighbours on different leaves. The buffers and inverter pairs that repair
had put on scan paths are taken off first. Second, two SRAMs may share one
clock feed (``SRAM_FEED_SHARE``), because the leaf buffers near the weight
columns are few: with one SRAM a feed, their feeds ran up to 93 um and they
were clocked up to 21 ps after their registers at FF.

Hold buffers
~~~~~~~~~~~~

The hold repair margin stays at 10 ps. It covers both the router's timing of
equal inputs and the difference between the flow's parasitics and sign-off's
extraction (+10.5 against +9.4 ps in the base), and a smaller one would fail
hold at FF. ``make hold_buffers`` counts them by class:

.. list-table:: Hold buffers by class (base: release 1.2; compact: run 016)
   :header-rows: 1

   * - Class
     - Base
     - 1.2 GHz
     - Compact
   * - Scan shift paths
     - 816
     - 1,212
     - 220
   * - Register to macro input
     - 865
     - 870
     - 929
   * - Macro output to register
     - 0
     - 0
     - 0
   * - Other
     - 1,016
     - 1,159
     - 1,071
   * - Total (area)
     - 2,697 (230.2 um2)
     - 3,241 (270.2 um2)
     - 2,220 (188.6 um2)

Of the base's other class, about half are on the fill and command inputs,
whose minimum input delay of 0 against the tree's insertion needs them, and
two fifths on the write data that reaches the operand banks through one AO32
gate. Neither cause changes with the outline.

Power grid
~~~~~~~~~~

The bump map keeps its rule, 50 um per rail from the tile's origin, VSS at 0,
50 and 100 um and VDD at 25, 75 and 125 um in x and y. On the 138.24 um die
the VSS column and row at 150 um fall off the tile, so VSS keeps 9 bumps of
16 and none east or north of 100 um, while VDD keeps its 9. Scaled from the
base, VSS could have reached 3.4%.

The grid keeps the base's layers, M1 and M2 rails, M5 and M6 straps, sparse
M7 straps joining M6 to M8, and M8 and M9 for power alone. Only M9 changes:
instead of pairs every 21.6 um, a pair of 1.6 um straps lies under every
25 um bump column, VSS 3.0 um and VDD 5.6 um east of it. Each pad (16 um)
then lies over a strap of its own rail, also for a tile that sees the map
moved by half a pitch, as tiles abutted at 138.24 um do. The base's open item
of two bump columns beyond their strap does not arise.

The grid was read before routing with the flow's IR check on the placed
layout (``make REVISION=compact ir_place``), once with the map as planned and
once moved by 25 um in x and y. Sign-off's ``ir`` at 3% per rail is the bar,
and the flow's figure reads below it by an amount that depends on the stage
you read it at. On the placed layout, where the clock tree, the SRAM clock
buffers and the hold buffers are not yet placed, it read up to 0.44 points
low (the compact's VDD, 2.25% against 2.69%). From the clock tree on it read
up to 0.38 points low, because the two solvers differ most in the west
band's channels, where sign-off finds its worst point (run 018).
Keep 0.5 points of margin when you read the flow's figure at placement, a
limit of 2.5% per rail, and 0.4 points (2.6%) when you read it on a layout
with its clock tree. The released grid read at most 2.31% at placement (with
the map moved) and 2.31% with its clock tree. The sign-off figures are in
the outcome below.

Outcome
~~~~~~~

.. list-table:: Compact revision against the plan (run 016)
   :header-rows: 1

   * - Figure
     - Plan
     - Outcome
   * - Die area
     - 19,110 um2, at most 19,300
     - 19,110 um2
   * - Utilization, start and routed
     - 65%, about 68%
     - 65.1%, 68.0%
   * - Global-route edges over capacity after repair
     - no more than the base's 4, aiming at none
     - 2, each one track, traced
   * - Hold buffers
     - fewer than the base's 2,697
     - 2,220
   * - Setup at SS, hold at FF (sign-off)
     - no negative slack
     - +21.2 ps, +10.1 ps
   * - Insertion at SS, registers and SRAM clock pins
     - at most 350 ps
     - 293.7 ps, 327.3 ps
   * - Static IR drop, VDD and VSS (sign-off, estimate)
     - at most 3%
     - 2.69%, 2.38%
   * - Power on the workload (estimate)
     - about the base's 30.4 mW
     - 30.4 mW

Run 016 records the five layout attempts, what each changed and why.

The low-power revision
----------------------

The low-power revision keeps the base's function at 1.067 GHz in the base's
slot of the array, for a part whose power budget needs less from each of its
512 tiles. It drops into the slot unchanged: the 157.14 um outline and core,
the 16 macros, the 444 signal pins and the bump map are the base's. On the
workload of the locked testbench at SS and 0.937 ns, the power beyond the
macros' assumed 17.6 mW (12 x 1.2 mW + 4 x 0.8 mW) must be at most 11.5 mW,
against the base's 12.8 mW. Every other target of the base holds. Its RTL
is the base's, with four columns (stepping 0). The revision's netlist is its
own, synthesized from that RTL with
clock gates on register enables and proved equal to it. Figures in this
section come from sign-off's power check on the base's release layout
(run 017) and on the attempts of run 019, unless another run is named. Power
figures rest on the macros' typical-only views and are estimates.

Only sign-off's power check, or a report annotated with the workload's
activity, can judge an idea. The flow's own power report clocks every
register at the full rate and read 19.4 mW of cells on the base (clock tree
5.0, sequential 8.9, logic 5.5 mW), so it overrates a change to the clock
tree by about a factor of two. Each attempt was therefore routed and read
with ``signoff run signoff/mxu_lowpower.toml --only power`` on an output
folder of its own, about 4 minutes after a layout of about 6 minutes.

Breakdown of the base
~~~~~~~~~~~~~~~~~~~~~

``make power_breakdown`` (``scripts/report_power.py``) splits sign-off's
per-instance table by class. It traces the clock network from ``clk`` and
``pclk`` through buffers and clock gates, and gives each logic cell the unit
of the nearest register, clock gate or macro input that its output reaches.
The classes add up to sign-off's figure to 0.01 mW or the script fails.

.. list-table:: Base, cell power on the workload by class (mW, run 017)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock buffers above the gates (toggle every cycle)
     - 186
     - 0.53
     - 1.22
     - 0.00
     - 1.76
   * - Clock buffers behind the gates
     - 271
     - 0.12
     - 0.15
     - 0.01
     - 0.28
   * - Clock gates (92 ICGx8DC, 58 in SLVT)
     - 169
     - 0.33
     - 0.23
     - 0.05
     - 0.62
   * - Flip-flops, free-running
     - 1,367
     - 1.56
     - 0.15
     - 0.02
     - 1.74
   * - Flip-flops behind a gate
     - 5,958
     - 1.97
     - 0.48
     - 0.03
     - 2.47
   * - Hold buffers
     - 2,697
     - 0.20
     - 0.14
     - 0.00
     - 0.35
   * - Repair buffers
     - 2,310
     - 0.09
     - 0.47
     - 0.02
     - 0.58
   * - Logic
     - 38,673
     - 1.96
     - 2.85
     - 0.18
     - 4.99
   * - Macros' read-data nets
     - 16
     - 0.00
     - 0.05
     - 0.00
     - 0.05
   * - All cells
     -
     - 6.77
     - 5.74
     - 0.31
     - 12.81

Sign-off groups the same figures as clock 2.65 mW (buffers and gates),
sequential 4.21 mW and combinational 5.91 mW. The logic divides into the
array (1.75 mW), the activation stream (0.91 mW), the operand buffers' write
data (0.66 mW), the steering (0.62 mW), the scheduler (0.59 mW) and the
weight stream (0.43 mW). Leakage is 2% of the total, so threshold voltage
matters through internal power, not leakage. The macros' read-data nets
carry only 0.05 mW, so the layout cannot gain much there.

Two findings set the plan. A free-running flip-flop spends about 1.14 uW of
internal power on the workload, one behind a gate about 0.33 uW, and 899 of
the 1,367 free-running
flip-flops hold their value through a multiplexer whose select is an enable.
The clock gates cost 0.62 mW because repair sized 92 of them to ICGx8DC and
58 into SLVT: a gate's clock pin and internal stage toggle every cycle.

Levers
~~~~~~

Each lever's saving was estimated before it was tried. The first and fifth
come from the base's layout re-timed with sign-off's parasitics and activity
and one change made in place (all gates as ICGx3 in RVT, all clock buffers as
BUFx4, all flip-flops as SDFHx1 in RVT). The others are counts times the
per-cell figures above.

.. list-table:: Levers in order of expected saving
   :header-rows: 1

   * - Lever
     - Expected
     - Basis
   * - Clock gates at x3 or below and out of SLVT
     - 0.3 to 0.4 mW
     - the base with every gate as ICGx3 in RVT read 12.39 mW, 0.42 mW less,
       before the buffers that smaller gates need behind them
   * - Power recovery on paths with slack
     - 0.2 to 0.4 mW
     - 5 to 10% of the logic's 4.99 mW; the platform bars the fractional
       sizes (xp), which leaves most logic at its smallest allowed cell
   * - Clock gates on the free-running registers' enables, in synthesis
     - 0.24 to 0.32 mW
     - 328 bits behind 25 new gates, 1.14 uW a bit less the enable's duty,
       less 1.5 uW a gate
   * - A thinner clock tree
     - 0.1 to 0.2 mW
     - every clock buffer as BUFx4 bounds it at 0.24 mW; the trunk's 30
       BUFx12 cost 0.46 mW
   * - Placement that prices the workload's activity and lines up each gate's
       registers
     - 0.1 to 0.3 mW
     - the logic's switching (2.85 mW) and the nets behind the gates
   * - Scan chains ordered along the clock leaves
     - about 0.05 mW
     - hold buffers on the chains toggle with the registers' outputs; the
       compact revision cut them from 816 to 220
   * - Flip-flop sizes and Vt
     - 0.06 and 0.04 mW
     - all flip-flops as SDFHx1, and all in RVT; left to recovery

The RTL stays as it is. The measured waste that the RTL holds, free-running
registers with an enable, is removed by synthesis without a change to the
text, so the condition for an RTL change is not met.

Netlist
~~~~~~~

``tools/synth_lowpower.tcl`` is the base's synthesis with clock gating of
register enables that no RTL gate covers, in sets of at least four bits with
an ICGx3 in RVT. A gate costs about 1.5 uW on the free clock, and a bit
behind it saves at most 1.14 - 0.33 = 0.81 uW, and only in cycles with its
enable low, so smaller sets keep their multiplexer. The synchronizers keep
their free clock. Synthesis gates 328 bits behind 25 gates: the command
queue's 200 entry bits, the activation and weight streams' bitmap rows (64
and 32 bits) and the drain's row and beat counters (32 bits). It keeps the
multiplexer of about 355 bits whose enable takes in the core reset from its
port, and of the APB counters, whose enable crosses from ``pclk``. The new
gates' test enables are tied low by synthesis, and the floorplan's first step
(``flow/clock_gate_test_enable.tcl``) moves them to ``scan_en``, so that scan
shift clocks their registers. The netlist has 45,592 cells against the base's
45,635, and the equivalence check proves it equal to the RTL, with
``scan_en`` at 0.

Clock tree
~~~~~~~~~~

The tree is built from BUFx8, BUFx6f and BUFx4, with a BUFx6f at the root of
the clock and of each tree behind a gate. A BUFx12 root put 110 BUFx12 behind
the gates in the first attempt, where they cost 0.27 mW. Clock gates stay at
x3 or below and out of SLVT, so a gate drives its registers through a few
small buffers at the gated rate instead of one large gate at the full rate.
Each of the 80 PE gates with 32 registers then needs a few buffers behind it
(four or five in the first attempt), so the tree comes to about 500 buffers
against the base's 457, with fewer and smaller ones above the gates (the
base has 186 there, 30 of them BUFx12).

The tree is built to a slew of 75 ps at SS. Sign-off bounds clock slew at
60 ps at TT, which the flow does not time. The base's insertion at TT is
0.745 of that at SS (193.4 against 259.6 ps), so 60 ps at TT corresponds to
about 80 ps at SS, and 75 ps leaves 5 ps for routing. The TT slew is read
with ``make clock_report`` after each tree, with a limit of 60 ps, and the
skew at every corner with a limit of 46.9 ps, the port registers' 5% of the
period. Insertion stays under 350 ps at every corner.

The SRAM clock pins hang on the register tree as in the base, two SRAMs to a
feed, since the thinner tree has fewer ungated branches near the west band.
The scan chains are ordered along the clock leaves after the tree, as in the
compact revision.

Placement and recovery
~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and repair price the power of the workload's own
port activity (``build/power/workload_ports.vcd``, the ports of the workload
test), which also lines up the registers of each clock gate. This is the
router's own pricing, set in each step by ``tools/power_test.tcl``. It acts
on the logic's wires, above all the activation stream's staged operands,
which fan out across the array to three lanes' steering logic in four window
slots, and on the nets behind the gates.

Power recovery runs on the global route (``flow/recover_power.tcl``). It
downsizes and raises the threshold of cells with slack, and it may use the
fractional sizes that the platform bars to ease congestion, since the core is
only 52% full. Recovery may spend slack but not margin: the flow's routed
setup slack at SS stays at least 10 ps, because the flow reads about 5 ps
below sign-off. The repair keeps about 11 ps beyond its margin for the wires
to come, and in the third attempt a recovery that left 9.0 ps on the global
route read 8.0 ps routed, so the margin is 1 ps. Hold is repaired again after
recovery with the base's 10 ps.

Power grid
~~~~~~~~~~

The grid is the base's, with the strap pairs under the bump columns at
x = 125 and 150 um (see Power grid). ``make REVISION=lowpower check_straps``
counts 9 M9 straps of each net on the floorplan. IR drop is read with the flow's check at placement
(limit 2.5%) and on the routed layout (limit 2.6%), and with sign-off's
``ir`` at 3% per rail.

Expected figures
~~~~~~~~~~~~~~~~

From the levers, cell power should fall from 12.8 mW to about 11.0 to
11.5 mW, with the clock network near 2.0 mW and the flip-flops near 3.9 mW.
Setup at SS keeps at least 10 ps in the flow, and insertion about the base's
(260 to 290 ps). The hold buffers should be fewer than the base's 2,697,
since the chains follow the clock leaves. The grid's new straps should lower
the IR drop of the east columns.

Outcome
~~~~~~~

.. list-table:: Low-power revision against the plan (run 019, attempt 4)
   :header-rows: 1

   * - Figure
     - Plan
     - Outcome
   * - Cell power on the workload (sign-off, estimate)
     - at most 11.5 mW, about 11.0 to 11.5 mW
     - 11.07 mW (base 12.81 mW)
   * - Clock, sequential, combinational (sign-off)
     - clock network near 2.0 mW, flip-flops near 3.9 mW
     - 1.95, 3.79, 5.29 mW (base 2.65, 4.21, 5.91 mW)
   * - Setup at SS, hold at FF (sign-off)
     - no negative slack
     - +20.0 ps, +8.8 ps
   * - Flow's routed setup at SS
     - at least 10 ps
     - +13.0 ps
   * - Insertion at SS, registers and SRAM clock pins
     - at most 350 ps
     - 285.0 ps, 289.7 ps
   * - Clock slew at TT (sign-off's clocks check)
     - at most 60 ps
     - 47.0 ps at a register (57.6 ps at an SRAM clock pin in the flow)
   * - Port registers from their mean at SS
     - within 46.9 ps
     - 16.0 ps
   * - Clock buffers above and behind the gates
     - about 500 (base 186 and 271)
     - 128 and 395 (BUFx8 10, BUFx6f 324, BUFx4 189)
   * - Hold buffers
     - fewer than the base's 2,697
     - 1,814
   * - Static IR drop, VDD and VSS (sign-off, estimate)
     - at most 3%
     - 2.41%, 2.07%
   * - SLVT share
     - at most 32%
     - 2.2%

The first three attempts and what each changed are in run 019. The skew at
SS rose from 24.0 ps in the base to 38.1 ps, because the smaller gates need
trees behind them of their own depth. The IR drop's worst VDD point is an
SRAM clock buffer in the west band's channels, as in the base.

The register-file derivative
----------------------------

The accelerator's next part is built from a memory list that holds the two
1R1W register files, ``fakeregfile_128x64`` and ``fakeregfile_64x64``, and
not the single-port ``fakeram7_128x64``. The derivative is the base's tile
with its four result banks on ``fakeregfile_128x64``, the macro of the
operand value banks, so that it uses two memory types instead of three. It
runs at 1.067 GHz, drops into the base's slot, and is the base cycle for
cycle: software, the sequencer and the bench see no difference, and the
locked bench and cases are the base's. It is revision ``regfile``, laid out
in ``columns4_regfile`` and signed off with ``signoff/mxu_regfile.toml``,
which includes the derivative's own locked limits
(``signoff/mxu_regfile.limits.toml``): the base's, with the register files'
1.2 mW alone in place of the single-port SRAM's 0.8 mW.

Deviation from the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements name single-port result banks (Function, the drain). This
revision alone builds them from the register file, used as a single port,
because the memory list of the part that it goes into has no single-port
SRAM. Every other revision keeps the single-port banks.

Memories and the wrapper
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Assumed power
   * - ``fakeregfile_128x64`` (value and result banks)
     - 12
     - 8.36 x 33.60
     - 1.2 mW each
   * - ``fakeregfile_64x64`` (bitmap banks)
     - 4
     - 8.36 x 28.00
     - 1.2 mW each

The macros' assumed power rises from 17.6 to 19.2 mW. The register file's
210 signal pins (two clocks, two enables, two 7-bit addresses, 64 data in,
64 mask bits, 64 data out) lie on its west edge on M4, against the SRAM's
138, and the four result banks together take 321 um2 less than the SRAMs.

Only the result bank wrapper changes. ``regfile/rtl/mxu_sram_1rw_128x64.sv``
keeps the module name, ports and instance path
(``drain.result_banks[N].sram.macro``) of the released wrapper, so the
constraints, scan and scripts that name them carry over. The design file
``design_regfile.json`` names it in place of ``rtl/mxu_sram_1rw_128x64.sv``,
and the released ``rtl/`` does not change.

.. list-table:: Wrapper mapping
   :header-rows: 1

   * - Register file pin
     - Driven by
   * - ``rclk``, ``wclk``
     - ``clk``
   * - ``ren_in``
     - ``enable`` and not ``write``
   * - ``wen_in``
     - ``enable`` and ``write``
   * - ``raddr_in``, ``waddr_in``
     - ``address``
   * - ``wdata_in``
     - ``write_data``
   * - ``wmask_in``
     - all 64 bits 1
   * - ``rdata_out``
     - ``read_data``

The two wrappers behave alike. The single-port SRAM writes the row when
``enable`` and ``write`` are high, reads it when ``enable`` is high and
``write`` low, and otherwise holds its read data. The register file writes
the masked bits when ``wen_in`` is high, reads the row as it stood before the
edge when ``ren_in`` is high, and holds its read data while ``ren_in`` is
low. With every mask bit 1 and the enables above, a bank never reads and
writes at one edge, so the two wrappers with their models change the same
row to the same value and put out the same data at every edge from equal
contents. A read in the cycle after a write of the same row sees the write,
since both clock pins share one feed. ``make wrapper_proof`` proves this with
a miter of the two wrappers and their models, each memory word and the read
data register of one equal to the other's as the invariant, by induction, so
the proof holds for every cycle. The project's equivalence tool compares
macros at their pins and cannot pair two different macros, so the proof uses
the open synthesis tool's own equivalence commands (tools/README.rst). It is
seen to fail on a wrapper with its enables swapped, and on the inverted read
enable that the locked bench lets through (see below). ``make regfile_sources``
compares the derivative's design file and sources with the released ones
and finds one file changed, and fails on a design file with a second file
changed.

The locked bench passes on the derivative's RTL with the base's figures:
256 cycles for the dense K = 256 tile and 134 for the K = 256 tile at 50%
density, and 100% of lines and branches. On its own it kills 29 of 30
mutants. The survivor inverts the wrapper's read enable in result bank 2, so
that the bank reads in every cycle except its own reads and holds its data
through them. Within a READ each read of bank 2 is of the row that its
address already pointed to in the cycle before, because a beat reads two
consecutive rows and the beat before holds a row of the same group of four.
The first beat of a READ is different: the cycle before it still holds the
previous READ's row counters, so a READ whose first beat includes bank 2
returns a stale row unless the old address points at the same row. No READ
of the locked bench starts there.

A further testbench of the tile, ``tests/read/mxu_read_tb.sv``, answers
that. It is written from the interface guide and checks every beat against
its own product of the operands that it fills, with every result row of a
bank distinct and nonzero so that a stale row cannot pass. Its three runs
are counted by sign-off's coverage and mutants on the derivative alone
(``[[extra_bench]]`` in ``signoff/mxu_regfile.toml``).

.. list-table:: Runs of the read testbench
   :header-rows: 1

   * - Run
     - READs
   * - ``+test=banks``
     - 16 READs back to back, with first rows in each of the four banks, 1 to
       8 beats, repeats of the same rows and wraps past row 511
   * - ``+test=stall``
     - 10 READs with ``drain_ready`` low in about 3 of 8 cycles, each held
       beat checked unchanged, and ``STATUS.row_range`` clear before the
       wrapping READs and set after them
   * - ``+test=after_drain``
     - 6 READs each queued right behind a COMPUTE marked last into a block
       that already holds an older tile. Each starts at the earliest edge
       (T+C+6), on a row of column 0 or of column C-1, and returns the new
       tile

With it the derivative's mutants read 30 of 30 and 19 of 20 in control
logic (run 026). The bank 2 mutant fails the stall run. The control
survivor is the base's own (value slot 2 loads when nothing enters it). The
testbench also fails with every bank's read enable inverted
(``make bench-read-simulator-fails``), and the wrapper proof fails on the
bank 2 mutant. The locked bench, its cases and its figures stay as they
are. Note that a drain mutant that starts a READ one or two edges early
still returns the new tile, because its first bank read still falls after the
last result write, so the testbench catches it by the start edge alone.

Floorplan
~~~~~~~~~

The outline is the slot's, not solved from the content: a 157.14 um square
die, the base's core (2.16 to 154.98 um), the 444 signal pins where and in
the order the base has them (``flow/slot_pins.tcl`` reads the base's placed
DEF), the slot's bump map, and the slot's M9 pattern with nine straps and
nine supply pins per rail (``flow/pdn.tcl``). The 12 operand banks
stand where the base has them.

The four result banks stand in the east band in one column, unmirrored (R0)
with their pins facing west towards the drain logic, 10 um from the core's
east edge as in the base. At 33.6 um tall with the 5 um gaps the column is
149.4 um tall in the 152.82 um core, 1.73 um from its bottom and 1.57 um from
its top. The drain link's output registers stay between the column and the
east edge across from the drain pins, reached through the gaps and over the
banks on M5 to M7, since the register file blocks M1 to M4 alone. The macro
script (``RESULT_COLUMNS``) also builds two columns of two with a 7 um
channel for the east column's pins. Both were taken to global route
(run 024):

.. list-table:: Result bank arrangements at global route (run 024, 4 threads)
   :header-rows: 1

   * - Figure
     - One column of four
     - Two columns of two
   * - Setup at SS, worst (flow)
     - +14.0 ps
     - +10.3 ps
   * - Setup into the banks / out of the banks at SS
     - +42.0 / +348.8 ps
     - +87.9 / +380.0 ps
   * - Hold at FF, worst / into the banks
     - +10.8 / +32.2 ps
     - +8.8 / +22.5 ps
   * - Hold buffers, in all / in front of the banks' inputs
     - 3,385 / 1,200
     - 3,225 / 1,112
   * - Global-route edges over capacity after repair
     - 4, all in the west band
     - 7, all in the west band

Neither arrangement crowds the banks' pin faces, and the paths out of the
banks into the drain link's registers keep over 340 ps in both. The single
column is kept for its 3.7 ps of setup slack and because it leaves the array
15 um more width. The pair of columns saves 88 hold buffers at the banks.

The macro script, the floorplan check and the slot check find the result
banks by instance path (``RESULT_GROUP_NAME``), since they share their master
with the value banks. The floorplan check wants them facing west and the
operand banks facing east, and fails on a layout with one result bank
mirrored. The slot check compares the 12 operand banks with the base's
routed layout and the result banks with ``regfile/result_banks.txt``, and
fails on a layout with one result bank or one bitmap bank moved. Every
released revision's floorplan is byte for byte as before.

The M5 straps of the macro grid cross each bank's 44 M4 bars per rail:
``make REVISION=regfile regfile_supply_vias`` counts 132 vias per rail on
each result bank, at least one on every bar, and fails on a layout without
the vias of one bar.

Starting utilization is 48.8% (6,928 um2 of cells, 161 um2 of taps and
4,307 um2 of macros in the 23,354 um2 core), 1.2 points under the
requirements' 50%. The slot fixes the outline and the register files are
321 um2 smaller than the SRAMs, so the derivative is neither padded nor cut,
and the floorplan check keeps 50% and lists the miss.

Clock
~~~~~

Each result bank has a read and a write clock pin, so the east band holds
eight SRAM clock pins instead of four. The clock tree script gives each macro
one buffer that drives both of its clock pins, as for the operand banks. The
project's clock report holds every SRAM clock pin to 60 ps at TT on
sign-off's parasitics, as well as insertion to 350 ps at SS.

Power grid and IR
~~~~~~~~~~~~~~~~~

The grid is the slot's at every layer, the low-power revision's. The east
band draws 4.8 mW of assumed macro power instead of 3.2 mW. Sign-off's power
and IR checks judge the layout with the derivative's own limits, 1.2 mW for
each of the 16 register files, at the slot's supply points, as for the other
slot revisions. The flow's IR check reads the layout at placement and when
routed.

Outcome
~~~~~~~

.. list-table:: Register-file derivative against the plan (run 024; IR, power and mutants run 026)
   :header-rows: 1

   * - Figure
     - Plan
     - Outcome
   * - Setup at SS, hold at FF and SS (sign-off)
     - no negative slack
     - +23.0 ps (func), +6.9 ps (shift at FF), +28.8 ps (SS); base +27.5, +9.4 and +31.5 ps
   * - Port registers from their mean at SS (sign-off)
     - within 46.9 ps
     - 12.3 ps
   * - Insertion at SS, registers and SRAM clock pins
     - at most 350 ps
     - 280.4 ps and 325.5 ps (base 259.6 and 308.3 ps)
   * - Skew at SS, late to late
     - reported against the base and the low-power revision
     - 41.0 ps (base 24.0 ps, low-power 38.1 ps)
   * - Clock slew at TT, every SRAM clock pin, sign-off's parasitics
     - at most 60 ps
     - 56.6 ps (a value bank's read clock pin); registers 30.6 ps
   * - SLVT share of cells
     - at most 32%
     - 4.0%
   * - Starting utilization
     - 50% (about 48.7% expected)
     - 48.8%, a listed miss; 51.4% routed
   * - IR drop at SS, VDD / VSS, sign-off at the slot's supply points
     - at most 3%, about 2.69% / 2.31% expected
     - 2.57% / 1.97%, leaving the top 0.43 and 1.03 points (estimate)
   * - IR drop, VDD / VSS, the flow at the slot's supply points
     - read at placement and routed
     - 2.42% / 2.23% placed, 2.07% / 2.28% routed
   * - Power on the workload at SS (sign-off, estimate)
     - about 32.0 mW
     - 32.26 mW: 19.2 mW assumed for the macros, 13.06 mW of cells (base 30.41 mW, 12.81 mW of cells)
   * - Mutants, all / control logic (sign-off, both testbenches)
     - at least 85% and 70%
     - 30 of 30, 19 of 20 (the locked bench alone 29 of 30)
   * - Hold buffers, in all / in front of the result banks' inputs
     - read at placement
     - 3,385 / 1,200 (base 2,697, low-power 1,814)
   * - Global-route edges over capacity after repair
     - read at global route
     - 4, all in the west band (base 4, low-power 2)
   * - Cells, synthesized / routed
     - about 48,000
     - 45,759 / 52,678

Every figure of the layout rests on the macros' typical-only views and is an
estimate where it touches them. Sign-off's IR drop is 2.57% on VDD and 1.97%
on VSS (run 026), against the plan's 2.69% and 2.31% and against the 2.36%
and 2.47% that the flow's routed figures gave with the offset to sign-off
measured on the base's changed layout. Both worst points lie in the west
band, VDD at (16.7, 53.2) um beside the flow's own worst point and VSS at
(27.8, 19.4) um. The flow's VSS figure sits at the clock buffer of result
bank 3, 1.6 um below the core's top edge, where sign-off reads less. The
flow's check prices every net at one activity (0.12), while sign-off takes
each pin's from the workload, so the offset between the two follows where
the power is drawn and is not a fixed figure: here the flow reads 0.50 points
under sign-off on VDD and 0.31 points over it on VSS. Sign-off's figures
leave the top 0.43 points on VDD and 1.03 points on VSS.
