Lavender-MXU interface
======================

Lavender-MXU is one tile of the inference accelerator's matrix unit. It holds
the operands of one output tile in its own banked buffers, computes
C = A x W on an array of 8 lanes by ``COLUMNS`` columns, and returns C over the
drain link. This page gives everything that is seen at the ports and
registers. The internal pipeline is described in the specification.

All figures use ``C`` for the parameter ``COLUMNS`` (4 as built, 3 to 5
accepted). Edges are rising edges of ``clk`` unless the text names ``pclk``.
"Accepted at edge n" means that the handshake was sampled true at edge n.

Two steppings exist. Stepping 0 is the part as released in every revision.
Stepping B (``CONFIG.stepping`` = 1) is the 1.2 GHz revision after a functional
change: opcode 00 is a fence (NOP), an APB access to an unmapped offset is
refused, and ``CONFIG`` gives the stepping. Where this page gives no stepping,
both behave alike.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.067 GHz (0.937 ns).
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - APB reset, active low.
   * - ``fill_valid``
     - in
     - clk
     - Fill beat valid.
   * - ``fill_ready``
     - out
     - clk
     - High whenever the core is out of reset. Fills never wait.
   * - ``fill_addr[11:0]``
     - in
     - clk
     - Destination of the beat (see `Fill link`_).
   * - ``fill_data[127:0]``
     - in
     - clk
     - Two 64-bit rows. Bits 63:0 go to the addressed row, bits 127:64 to the
       next row.
   * - ``cmd_valid``
     - in
     - clk
     - Command valid. The sender may only send with a credit in hand.
   * - ``cmd_data[63:0]``
     - in
     - clk
     - Command word (see `Commands`_).
   * - ``cmd_credit``
     - out
     - clk
     - One cycle high for each credit returned.
   * - ``drain_valid``
     - out
     - clk
     - Result beat valid.
   * - ``drain_ready``
     - in
     - clk
     - Result beat accepted when both are high.
   * - ``drain_data[127:0]``
     - out
     - clk
     - Two result rows, the lower row in bits 63:0.
   * - ``drain_last``
     - out
     - clk
     - Marks the last beat of a READ.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control.
   * - ``apb_paddr[7:0]``
     - in
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - pclk
     - Access refused (core in reset). The access had no effect.
   * - ``test_mode``
     - in
     - static
     - 1 in scan test. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - static
     - 1 while scan chains shift. Forces every clock gate on.
   * - ``scan_in[10:0]``
     - in
     - clk, pclk
     - Chain inputs. Chains 0 to 9 are on ``clk``, chain 10 on ``pclk``.
   * - ``scan_out[10:0]``
     - out
     - clk, pclk
     - Chain outputs. Driven low in the RTL and connected when the chains are
       stitched in the layout.

Data format
-----------

A tile operand is a bitmap stream and a value stream. For each position k
(0 to K-1) the bitmap holds one byte. In the activation bitmap, bit r of byte k
is set when A[r][k] is nonzero. In the weight bitmap, bit c of byte k is set
when W[k][c] is nonzero, and bits C to 7 must be zero (the tile ignores them).
Eight positions fill one 64-bit bitmap row, position k in bits
8(k mod 8)+7 to 8(k mod 8) of row k div 8.

The value stream lists, for k = 0 to K-1, the nonzero elements of that position
in ascending lane (or column) order, as signed 8-bit values. They are packed
into 64-bit value rows with the first byte in bits 7:0. A stream of N values
takes ceil(N/8) rows, and unused bytes of its last row are ignored. Both
streams start at a row boundary. K is a multiple of 8 from 8 to 512.

Operand buffers
---------------

There are two bank groups: group 0 normally holds activations and group 1
weights, but either operand may use either group.

.. list-table::
   :header-rows: 1

   * - Store
     - Rows per group
     - Banks
     - Row r is held in
   * - Values
     - 512
     - four 1R1W 128 x 64
     - bank r mod 4, bank row r div 4
   * - Bitmaps
     - 128
     - two 1R1W 64 x 64
     - bank r mod 2, bank row r div 2

Each group serves one value row and one bitmap row per cycle.

Fill link
---------

A beat is accepted at an edge where ``fill_valid`` and ``fill_ready`` are
both high. ``fill_ready`` is high whenever the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Bits of ``fill_addr``
     - Field
   * - 11
     - ``pair``: 1 writes two rows (row and row + 1), 0 writes one row from
       bits 63:0
   * - 10
     - group (0 or 1)
   * - 9
     - kind: 0 value row, 1 bitmap row
   * - 8:0
     - row. Bitmap rows are 0 to 127.

A beat accepted at edge n is written into the banks at edge n+1. A stream
read that the bank samples at edge n+1 returns the old contents. A read
sampled at edge n+2 or later returns the new contents. A row past the end of
its store (a bitmap row above 127, or the second row of a pair at row 511 or
at bitmap row 127) is not written and sets ``STATUS.row_range``. The other row
of the beat is written normally.

Commands
--------

A command is accepted at every edge where ``cmd_valid`` is high and the core is
out of reset. The sender starts with no credits. After ``rst_n`` is released
the tile gives four credits, then one for each command that completes.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - COMPUTE (opcode 01)
     - READ (opcode 10)
   * - 63:62
     - opcode
     - opcode
   * - 8:0
     - activation value row (added to ``ACT_BASE.value``)
     - first result row
   * - 15:9
     - activation bitmap row (added to ``ACT_BASE.bitmap``)
     - 
   * - 16
     - activation group
     - 
   * - 25:17
     - weight value row (added to ``WT_BASE.value``)
     - 
   * - 32:26
     - weight bitmap row (added to ``WT_BASE.bitmap``)
     - 
   * - 33
     - weight group
     - 
   * - 39:34
     - K/8 - 1
     - 
   * - 46:40
     - result block b: the tile's results go to rows 4b to 4b + 4C - 1
     - 
   * - 47
     - last: the tile ends its output tile
     - 
   * - 16:9
     - 
     - beats - 1 (1 to 256 beats of two rows)

Other bits are ignored. In stepping 0, opcodes 00 and 11 are unknown: they
set ``STATUS.bad_command`` and complete at once, with no other effect.

In stepping B, opcode 00 is NOP and only opcode 11 is unknown. A NOP is
queued, takes a credit and runs in order like any command. It starts at the
edge at which a READ in its place would start, that is once the results of
every earlier COMPUTE marked last are in the result banks, and it completes at
that same edge. It sets no ``STATUS`` flag and has no other effect. Its credit
therefore tells the sender that every earlier command has completed and every
earlier last tile can be read. Its other bits are ignored.

**Order.** Commands run one at a time, in the order accepted, and return their
credits in that order, one cycle of ``cmd_credit`` per command. A READ never
overlaps a COMPUTE.

* A COMPUTE completes at the edge at which its last position retires.
* A READ completes at the edge at which its last beat is accepted.
* A command accepted at edge n can start at edge n+1 at the earliest. The
  next command starts at the edge after the previous one completes, or later
  if it is a READ or a NOP that must wait for result writes.
* A READ accepted at edge n starts at edge S, the latest of edge n+1, the
  edge after the previous command completes, and edge W+2, where W is the
  edge of the last result write of the latest earlier COMPUTE marked last
  (if there is one). A COMPUTE marked last that completes at edge T writes
  its last results at edge W = T+4+C, so a READ queued right behind it
  starts at edge T+C+6 and returns the new tile. The READ's first beat is
  valid from edge S+2, whatever ``drain_ready`` does, so it can be accepted
  at edge S+3 at the earliest.
* In stepping B, a NOP starts at the edge S at which a READ in its place
  would start, and completes at that same edge. An unknown command (opcode 11)
  does not wait: it completes at the edge at which it starts, as soon as the
  previous command has completed.
* A COMPUTE without ``last`` leaves its accumulators open, and the next
  COMPUTE adds onto them. This is how K above 512 is built.

**Credit timing.** For a command that completes at edge T, ``cmd_credit`` is
high between edges T+1 and T+2, unless an earlier credit still occupies that
cycle, in which case it follows in the next free cycle. After ``rst_n`` is
released, the four initial credits are high on four consecutive cycles; the
first is high in the cycle after the 20th, 21st or 22nd rising edge of
``clk`` after ``rst_n`` rises (the exact edge depends on the synchronizer).
The sender must be counting credits 16 cycles after it releases ``rst_n``.

**Queue.** The queue holds four commands that have not started. A command
that arrives while four are waiting is dropped and sets
``STATUS.overflow``. A sender that keeps to its credits never sees this.

**Operand rows.** The activation stream reads bitmap rows
``ACT_BASE.bitmap + field`` onwards and value rows ``ACT_BASE.value + field``
onwards, in the group that the command names; the weight stream likewise. A row
that the stream reads at or past the end of its store (value row 512, bitmap
row 128) wraps to the row modulo the store size and sets ``STATUS.row_range``.

**Both streams in one group.** When the two operands of a COMPUTE name the
same group, the streams may read the same kind of row in the same cycle. That
cycle the bank reads the activation's row, the activation stream receives its
own data, the weight stream receives the same (activation) row, and
``STATUS.read_conflict`` is set. The tile still completes, and its results and
cycle count are not defined. Fills are not affected.

Results
-------

A COMPUTE marked last writes its 8 x C INT32 results (sums wrap modulo 2^32
and never saturate) into four single-port 128 x 64 result banks (512 rows;
row r in bank r mod 4, bank row r div 4).
Column c goes to rows 4b + 4c to 4b + 4c + 3. Row 4b + 4c + i holds lane 2i in
bits 31:0 and lane 2i+1 in bits 63:32. Results are written only after the last
product has been accumulated, and a READ behind the COMPUTE waits for them.
Rows past 511 wrap and set ``STATUS.row_range``.

A READ of n beats from row r sends beats 0 to n-1. Beat j carries row r+2j in
``drain_data[63:0]`` and row r+2j+1 in ``drain_data[127:64]``. ``drain_last``
is high on beat n-1. Rows past 511 wrap and set ``STATUS.row_range``.
``drain_valid`` stays high and the beat stays unchanged until it is accepted.
While ``drain_ready`` is high, a READ sends one beat per cycle.

Result writes and READ bank reads never meet on a bank port, because a READ
waits for the writes of every earlier COMPUTE and the next COMPUTE starts only
after the READ has completed.

Registers
---------

Registers sit in the ``clk`` domain and are reached from APB through a
handshake bridge. An access takes six ``pclk`` cycles (four wait states) at
the rated clocks, and up to two more just after ``presetn`` rises. The
registers occupy offsets 0x00 to 0x14, and ``apb_paddr[1:0]`` is ignored.

Offsets 0x18 to 0xFC are unmapped. In stepping 0 an unmapped read returns 0
and an unmapped write is ignored, after the usual handshake. In stepping B an
unmapped access is refused as an access is while the core is in reset: it
completes with ``apb_pslverr`` after the same wait states, has no effect and
is not passed to the core. ``apb_prdata`` is not defined on a refused access
(APB3 allows this), so software must not read it. Mapped offsets behave alike
in both steppings, writes to read-only registers included (they complete
without an error and have no effect). Bits outside the fields read 0, and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``CONFIG``
     - RO
     - 7:0 lanes (8), 15:8 columns (C), 23:16 window slots (4),
       31:24 stepping (0 as released, 1 in stepping B)
   * - 0x04
     - ``CTRL``
     - RW
     - 0 ``window_enable`` (reset 1). Sampled when a COMPUTE starts.
   * - 0x08
     - ``STATUS``
     - RW1C
     - 0 ``read_conflict``, 1 ``row_range``, 2 ``bad_command``,
       3 ``overflow``, 4 ``count_lost``; sticky, cleared by writing 1.
       8 ``count_ready`` (RO): the cycle-count FIFO holds an entry.
   * - 0x0C
     - ``CYCLES``
     - RO, pops
     - 15:0 cycle count of the oldest finished COMPUTE, 31 valid. Reading
       removes the entry. Reads 0 when the FIFO is empty.
   * - 0x10
     - ``ACT_BASE``
     - RW
     - 8:0 value row base, 22:16 bitmap row base (reset 0)
   * - 0x14
     - ``WT_BASE``
     - RW
     - 8:0 value row base, 22:16 bitmap row base (reset 0)

The cycle-count FIFO holds eight entries. Every COMPUTE pushes one at its
completion; when the FIFO is full the count is dropped and
``STATUS.count_lost`` is set. The cycle count of a COMPUTE is the number of
edges from the edge at which its first position enters the scheduling window
to the edge at which its last position retires. A dense K=256 tile counts 256.

A register write that lands while a COMPUTE runs takes effect for the next
COMPUTE: ``CTRL`` and the base registers are sampled when a COMPUTE starts.
A flag set in the same cycle as a write of 1 to clear it stays set.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Behaviour
   * - ``rst_n`` low
     - The core (clk domain) is reset. ``fill_ready``, ``drain_valid`` and
       ``cmd_credit`` go low at once and stay low. Commands waiting or running
       are dropped and give no credit. Accumulators clear. Operand and result
       banks keep their contents, except result rows that a tile's drain was
       writing, which are undefined. Registers return to their reset values
       and the cycle-count FIFO empties. APB accesses complete with
       ``apb_pslverr`` after one wait state and have no effect.
   * - ``rst_n`` released
     - About four cycles later ``fill_ready`` rises and the core accepts
       commands. The four initial credits follow as above. APB accesses
       complete normally once the core-ready signal has crossed into ``pclk``
       (about three ``pclk`` cycles).
   * - ``presetn`` low
     - The APB slave is reset: ``apb_pready`` and ``apb_pslverr`` are low and
       no access is taken. The core runs on. An access already passed to the
       core completes there, fully. No access with an effect is repeated or
       invented.
   * - ``presetn`` released
     - The APB slave accepts accesses again, from the first cycle. An access
       that arrives while the release is still passing the slave's reset
       synchronizer waits until it has, which takes a few ``pclk`` cycles. In
       stepping B an unmapped access waits the same way and is then refused.

Both resets may be asserted in any order and at any time. Assertion is
asynchronous, and release is synchronized to each domain. A pulse of any
width resets its domain, even one that holds no clock edge.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Fill and stream read of one row, bank samples both at one edge
     - The read returns the old row.
   * - Both streams read one kind of row from one group in a cycle
     - ``read_conflict`` set, both get the activation's row.
   * - Result write and READ on one result bank
     - Cannot happen (see Results).
   * - Register write during a COMPUTE
     - Used from the next COMPUTE on.
   * - Flag set and cleared in one cycle
     - The flag stays set.
   * - Command with four waiting
     - Dropped, ``overflow`` set.
   * - Command, fill or drain beat while the core is in reset
     - Not accepted (``fill_ready``, ``drain_valid``, ``cmd_credit`` low,
       ``cmd_valid`` ignored).
   * - APB access while the core is in reset
     - Completes with ``apb_pslverr`` after one wait state, no effect.
   * - APB access to an unmapped offset, stepping B
     - Completes with ``apb_pslverr`` after one wait state, no effect, also
       while the core is in reset or leaving it.
   * - NOP behind a COMPUTE marked last, stepping B
     - Starts and completes when the results are in the result banks; its
       credit follows as for any command.
   * - ``presetn`` during an access already passed to the core
     - The core performs it fully; the APB side forgets it.
   * - ``rst_n`` during an access passed to the core
     - Either the access is performed and completes normally, or it is not
       performed and completes with ``apb_pslverr``.
