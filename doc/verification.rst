Lavender-MXU verification
=========================

The tile is verified by one self-checking testbench, ``mxu_tb`` in
tb/mxu_tb.sv, against a reference model written from the specification. The
register-file derivative also runs a read testbench of its own (see
`Read testbench`_), and every revision a reset testbench (see
`Reset testbench`_). The locked testbench sees only the ports of ``mxu``, which it instantiates as ``dut``
with its default parameters. Every expected result, cycle count and
completion edge comes from the model, through vector files that the model
writes.

Reference model
---------------

model/mxu_model.py implements the specification's cycle model (section
*Cycle model*) one cycle at a time: bitmap and value reads with their
in-flight limits, the byte buffer, the mask FIFO, unpacking, the position
queues, the pick with its tie rule, retire and intake. For each COMPUTE it
gives the completion edge T counted from the start edge S, the cycle count
and the 8 x C INT32 contribution (signed INT8 products, INT32 wrap). It also
checks that every matching pair is picked exactly once. As in the
specification, the window takes new positions only from the queue counts
registered at the previous edge, so a position spends at least one cycle in
its queue.

model/throughput.py prints the throughput figures. Run it with
``python3 model/throughput.py``. It fails when a dense count differs from K
or a sparse count exceeds the specification's bound of 160.

.. list-table:: Model throughput, K = 256, 40 random tiles a figure
   :header-rows: 1

   * - Columns
     - Dense, window on or off
     - 50% density, window off
     - 50% density, mean
     - 50% density, worst
   * - 3
     - 256
     - 256
     - 128.3
     - 136
   * - 4
     - 256
     - 256
     - 129.0
     - 134
   * - 5
     - 256
     - 256
     - 128.6
     - 134

In a dense tile the banks sample bitmap row 0 at S + 1 and value row 0 at
S + 4. The first position enters its queue at S + 6 and the window at S + 7,
and one position retires in every cycle from S + 8 on, so the tile completes
at S + K + 7. The products of the first position reach the accumulators at
S + 11, seven edges after the bank sampled value row 0.

Vectors
-------

model/gen_cases.py writes one vector file for each run and column count, as
tests/cases/cC/RUN.hex. Each file is a list of 32-bit steps (fill beats,
commands with their expected timing and results, register accesses, waits
and pauses for the directed reset sequences). Regenerate them after a model
change with ``python3 model/gen_cases.py``. It takes about a minute and a
half, most of it in the search behind ``picks``, with one process for each
column count. The output is fixed by its seed, and the first line of every
file names the command that wrote it.

The testbench reads ``CONFIG.columns`` after reset and loads the files for
that column count, so that the same testbench serves C = 3, 4 and 5. Only
C = 4, the default, is run in sign-off.

Testbench
---------

The testbench drives ``clk`` at ``+period_ns`` (default 0.937 ns) and
``pclk`` at 10 ns with an unrelated phase. It drives inputs at falling edges
and samples outputs 20 ps before each rising edge, so that a value sampled
there is the one the tile sees at that edge. Cycle t lies between edges t
and t+1, as in the specification.

Operands are written over the fill link, commands are sent only with a
credit in hand, results are read with READ commands over the drain link
while ``drain_ready`` is withheld at random, and the cycle-count FIFO is read
over APB. Every command goes into a tracker that predicts its start and
completion edges. A COMPUTE starts at the later of the edge after its
acceptance and the edge after the previous completion, and completes at
S plus the model's T. A READ completes at the edge that accepts its last
beat. The tracker keeps images of the accumulators and the result banks, so
that every READ beat is compared with the tile that the command order
implies.

.. list-table:: Checks made in every cycle
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Check
   * - ``cmd_credit``
     - High exactly in the cycles that the credit rule gives, one cycle for
       each completion, and never otherwise. The four initial credits fall
       on consecutive cycles, the first in the cycle after the 20th, 21st or
       22nd rising edge of ``clk`` after ``rst_n`` rises.
   * - ``fill_ready``
     - Low while ``rst_n`` is low and within the first two cycles after its
       release, high 8 cycles after the release at the latest, and never low
       again until the next reset.
   * - ``drain_valid``, ``drain_data``, ``drain_last``
     - High only while a READ runs, never before the previous command has
       completed and the results of every earlier COMPUTE marked last have
       been written (edge T + 4 + C). The beat matches the result image,
       ``drain_last`` marks beat n-1, and a beat that was not accepted stays
       unchanged.
   * - ``fill_ready``, ``cmd_credit``, ``drain_valid``
     - Low 1 ps after ``rst_n`` falls.
   * - ``apb_pready``, ``apb_pslverr``
     - Low while ``presetn`` is low and 1 ps after it falls. An access
       started more than 40 ns into a core reset ends with ``apb_pslverr``
       after exactly one wait state. An access started more than 80 ns after
       the core reset ends has no error. Every access ends within 64
       ``pclk`` cycles. ``apb_pready`` is high only in the access phase of
       an access, and ``apb_pslverr`` only together with ``apb_pready``.
   * - ``CYCLES``
     - Every entry matches the model's count for the COMPUTE it belongs to,
       in completion order. The FIFO reads 0 when empty and loses the counts
       of COMPUTEs that finish while it holds eight.

A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first
mismatch. A watchdog ends a run after 3 ms of simulated time, and every wait
inside the testbench has its own bound.

Runs
----

Select a run with ``+test=NAME``. The design review's rows R1 to R13 and the
five cases of the second plan review are covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - Contents
     - Covers
   * - ``workload``
     - 24 K = 256 tiles at 50% random density on both operands, filled into
       two alternating regions while the previous tile runs, each read back.
       The cycle-count FIFO is read while the tiles run. Prints
       ``FIGURE sparse_cycles``, the slowest tile, and gives the activity
       for power.
     - R4 (no flag on normal tiles), R13
   * - ``dense``
     - A dense K = 256 tile (prints ``FIGURE dense_cycles``). A READ queued
       right behind its COMPUTE. Fills timed against a running COMPUTE show
       that the bank samples bitmap row 0 at S + 1 and value row 0 at S + 4.
     - R1, READ behind its COMPUTE
   * - ``window_off``
     - Window disabled: a sparse and a dense K = 256 tile take K cycles.
       ``CTRL.window_enable`` written while a COMPUTE runs, both ways.
     - R12
   * - ``back_to_back``
     - Eight back-to-back K = 8 tiles, a tile whose bitmaps AND to zero, an
       all-zero tile, and ten tiles without a FIFO read (count_lost).
     - R2, R13
   * - ``accumulate``
     - K = 1024 from two K = 512 COMPUTEs and from eight K = 128 COMPUTEs,
       and a READ between the two parts of an open tile.
     - R3
   * - ``operands``
     - An odd-length stream beside a resident tile, both operands in
       group 0, rows past the end of each store and of the result banks,
       base registers with wrap, weight bitmap bits above the columns,
       constructed pick ties, the activation in group 1 with the weights in
       group 0, both operands in group 1, odd-length bitmap streams filled
       right below resident ones and ending once in each bitmap bank, the
       register map.
     - R4, R10, R11
   * - ``commands``
     - A READ queued behind a long COMPUTE, unknown opcodes, full queues
       with every credit counted, a queue overflow.
     - R6, credit order
   * - ``reset_core``
     - ``rst_n`` alone while a K = 512 tile runs with three commands queued,
       after an odd and after an even number of APB accesses. Every input
       is driven during the reset. Afterwards a fill in the first cycle,
       an APB access in the first ``pclk`` cycle and a COMPUTE on the first
       credit, without a refill. Finally a one-cycle ``rst_n`` pulse two
       cycles before a tile marked last completes, after which the results
       of the tile before it must still read back unchanged.
     - R5, R6, initial credits
   * - ``reset_apb``
     - ``presetn`` alone while tiles run, after odd and even access counts,
       with a CYCLES read or a STATUS clear as the last access. An APB
       access in the first ``pclk`` cycle after the release. ``presetn``
       during a write at six points of its access phase.
     - R5, ``presetn`` alone
   * - ``reset_race``
     - ``presetn`` and then ``rst_n`` asserted 2 ps before to 1 ps after
       the two ``pclk`` edges of a register write. The register must hold
       the old or the new value, never a mix, and ``rst_n`` must leave it at
       its reset value. Then ``presetn`` at 17 points from 30 ns before to
       10 ns after the end of a short ``rst_n`` pulse, each time after a
       register write that leaves the request toggle at 1 and its held
       address and data nonzero. Every register must read its reset value
       afterwards, and the bridge must go on answering. Last, both resets
       released with ``test_mode`` high: an access is refused while
       ``rst_n`` is low, and ``fill_ready`` rises within two cycles of its
       release, before a synchronizer could pass it.
     - Reset near an APB write, S3
   * - ``clock_ratio``
     - The core clock at 0.937, 3.3, 7.7, 12.9 and 31.1 ns, the last slower
       than ``pclk``, with two tiles, a register write and read-back and two
       CYCLES reads at each period. The bridge's latency then varies, and an
       access performed twice shows as a lost count.
     - APB bridge
   * - ``picks``
     - K = 32 tiles (70, 76 and 102 at three, four and five columns),
       chosen by the model so that every rare pick decision it can find
       moves the completion edge of some tile when the PE leaves it undone
       (161 decisions at four columns). The decisions are the own-lane
       fallback after a tie, for every PE, column and slot, and an odd PE
       taking its third candidate, for every candidate position. Each tile
       is read back.
     - R11, pick rules

Every run starts from both resets, held together for six ``pclk`` cycles
as the specification requires at power-up, and checks the initial
credits.

Running
-------

Sign-off runs the testbench in Verilator. The simulator runs it through the
make include in tools/:

.. code-block:: sh

   make -f tools/simulator.mk bench-simulator

Logs are written to build/bench/simulator/. The twelve runs take about 3 s
together in Verilator once it has built the testbench, and about 11 s in
the simulator including its build.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants over all twelve runs. The figures
below are from ``signoff run signoff/mxu.toml --only coverage,mutants`` with
the default draw.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 100% (709 of 709)
     - 90%
   * - Branches
     - 100% (218 of 218)
     - 90%
   * - Mutants, all modules
     - 30 of 30
     - 26 of 30
   * - Mutants, control logic
     - 19 of 20, and one more proved equivalent
     - 14 of 20

No code is excluded from coverage. Draws with ``--seed 7`` and
``--seed 11`` were used to find weak spots as well. Each of the checks that
they led to (swapped bank groups, odd-length bitmap streams, the APB
handshake outside an access, the reset at a tile's completion, test mode and
``picks``) was seen to fail on its mutant. Those draws now catch 29 and 28 of
30, and 18 of 20 in control logic. The survivors of all three draws change
no defined output, so no test at the ports can catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - Value slot 2 loads in a cycle when nothing enters it (default draw)
     - With the head at that slot and no intake, the slot holds a position
       that has retired, because the oldest slot always retires. The next
       position reloads it before it is read.
   * - A clock gate forced on (operand registers, accumulators)
     - The extra loads take values that nothing reads, or add zero.
   * - Result bank clocked on the falling edge
     - In a zero-delay simulation the writes and reads land half a cycle
       later and are used at the same rising edges.
   * - Extra reads of an operand bank, and group 1 selecting the activation
       row while the activation reads nothing
     - The read data of those cycles is never captured. The second differs
       only when both operands are in group 1, whose results are not
       defined.
   * - Unpack count one-hot broken (three and four positions both set)
     - Every use of the count lets the larger one win.
   * - An odd PE's third candidate lost for a candidate position that
       cannot be its third
     - The two candidates before it cannot both be taken by even PEs in one
       cycle.
   * - A PE's neighbour flags (``to_above``) without reset
     - They clear one edge into the reset, which always lasts at least
       three edges, and the accumulators are held in reset meanwhile.

The register-file derivative runs the same locked bench on its own RTL
(``make regfile_function``), where only the result bank wrapper differs.
It gives the base's 256 and 134 cycles and 100% of lines and branches. The
locked bench alone kills 29 of 30 mutants. Its survivor inverts the
wrapper's read enable in result bank 2, so that the bank reads in every
cycle except its own reads and holds its data through them. Within a READ,
the cycle before each read of bank 2 already points its address at the same
row, because a beat reads two consecutive rows and the beat before lies in
the same group of four. Only the first beat of a READ whose first rows lie
in bank 2 returns a row read with the previous READ's counters, and no READ
of the locked bench starts there. With the read testbench counted as well,
the derivative's mutants read 30 of 30 and 19 of 20 in control logic
(run 026), and the bank 2 mutant fails the read testbench's stall run. The
control survivor is the base's value slot 2, as above.

Read testbench
--------------

``mxu_read_tb`` in tests/read/mxu_read_tb.sv is a second self-checking
testbench of the tile, written from the interface guide, for the READ path
of the result banks. It fills four operand sets of K = 16 with zeros in both
operands and computes the expected results itself, as the INT8 product of
the dense matrices that the streams describe. Two tiles go to block 0
(rows 0 to 15) and block 124 (rows 496 to 511), so that a READ from the top
block wraps into block 0. The testbench fails at the start if a result row
is zero or equal to another row of its bank, so a stale row can never pass.

Every beat is checked in all 128 bits, with ``drain_last`` on the last beat
alone, the beat count, no beat without a READ due, and the beat held
unchanged while ``drain_ready`` is low. A READ queued behind another READ
must show its first beat two edges after its start, and a READ queued right
behind a COMPUTE marked last must show it C+8 edges after the COMPUTE
completes, the completion edge taken from its credit.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``banks``
     - 16 READs back to back, with first rows in each of the four banks, 1 to
       8 beats, the same rows twice in a row, and wraps past row 511
   * - ``stall``
     - 10 READs with ``drain_ready`` low in about 3 of 8 cycles, and
       ``STATUS.row_range`` clear before the wrapping READs and set after
   * - ``after_drain``
     - 6 pairs of a COMPUTE marked last and a READ right behind it, into
       blocks that hold an older tile, starting on rows of column 0 and of
       column C-1, each returning the new tile

Sign-off counts the three runs in coverage and mutants on the derivative
alone (``[[extra_bench]]`` in signoff/mxu_regfile.toml), and they pass on the
base's RTL too. They take about 0.1 s together in Verilator once it has
built the testbench. The simulator runs them on the derivative's sources,
and shows them failing with every result bank's read enable inverted:

.. code-block:: sh

   make bench-read-simulator bench-read-simulator-fails

A drain that starts a READ one or two edges early still returns the new
tile, because its first bank read still falls after the last result write.
The testbench catches such a fault by the start edge alone.

What is not checked
-------------------

The read-to-accumulate latency of R1 is not visible at the ports. The
testbench checks its ends instead: the bank sampling edges through timed
fills, the completion edge of every COMPUTE, and a READ queued right behind
its COMPUTE, which returns all products only if the accumulators had them
in time.

A reset edge that reaches some flip-flops before a clock edge and others
after it cannot happen in a zero-delay simulation, so ``reset_race`` shows
only that no edge ordering leaves a mixed value. The timing of the reset
synchronizers' outputs is a matter for static timing.

The read of ``CONFIG`` that a ``presetn`` can cause just after a short
``rst_n`` pulse has no effect, so it cannot be seen at the ports.
``reset_race`` sweeps ``presetn`` across the window and checks that every
register keeps its reset value and that later accesses complete, which
fails if the held address or data is not cleared with the toggle.

When both operands of a COMPUTE name one group, its results and cycle count
are not defined. The testbench then checks only the flag, the completion
and the next tile.

The pick rules are checked through timing only, because the order in which
products are accumulated does not change the sums. A pick that the tile
makes late shows only where it moves a completion edge or a cycle count, and
``picks`` holds a tile for each rare decision where the model finds one.
The vectors for three and five columns are generated but not run in
sign-off, which builds the tile with its default four columns.

Reset testbench
---------------

``mxu_reset_tb`` in tests/reset/mxu_reset_tb.sv is a third self-checking
testbench of the tile, written from the interface guide, for reset pulses of
any width. It applies pulses that hold no clock edge of their domain, and
core resets that cut APB reads. In every run, ``cmd_credit``,
``drain_valid`` and ``fill_ready`` must be low 1 ps after ``rst_n`` falls and
after every change while it is low, ``apb_pready`` and ``apb_pslverr`` must be
low while ``presetn`` is low, credits are counted 20 ps before each edge, and
every drain beat is checked against the beats that the READs sent.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``credit_pulse``
     - 21 pulses of ``rst_n`` inside one cycle, in the cycle after the edge
       at which an unknown command is accepted or one or two cycles later,
       at seven starts and widths. Afterwards exactly the four initial
       credits must come, on consecutive cycles, and none for the dropped
       command.
   * - ``drain_pulse``
     - 12 pulses of ``rst_n`` inside one cycle while a READ's beat waits
       with ``drain_ready`` low. No beat may follow, and a new READ must
       return the kept result rows.
   * - ``apb_pulse``
     - 24 pulses of ``presetn`` from 0.1 to 4 ns between two ``pclk`` edges
       in a ``CTRL`` read after one, two or four wait states, each followed
       at once by a read of ``ACT_BASE``, which must return its value with
       ``apb_pslverr`` low.
   * - ``apb_cut``
     - 36 reads of ``CTRL``, ``STATUS`` and ``ACT_BASE`` cut by ``rst_n``
       pulses of 0.2, 2.3, 22.5 and 30 ns that start 0.15, 0.6 or 1.7 ns
       after the ``pclk`` edge that takes the access. Each read must end
       with ``apb_pslverr`` or with its register's value from before or after
       the reset, and the reset must then show in every register.
   * - ``cycles_cut``
     - 16 ``CYCLES`` reads cut the same way right after a read that popped
       an entry, which must not return the popped count again.

Sign-off counts the five runs in coverage and mutants on every configuration
(``[[extra_bench]]`` in signoff/mxu_common.toml). With them the base's
mutants read 30 of 30, against 29 of 30 by the locked bench alone, which
lets the gate of ``apb_pready`` by the retimed reset stuck at 1 through. The
simulator runs them on the released sources in ``make check``, and shows
four of them failing on copies with the retimed reset taken off the output
gates and the refused flag taken off the APB slave's error rule:

.. code-block:: sh

   make bench-reset-simulator bench-reset-simulator-fails

The testbench cuts no write, so that a write is performed fully or not at
all is not checked. Its master drops ``apb_psel`` during a ``presetn``
pulse, so no access meets the slave in reset, and no access with an effect
is cut by ``presetn``. No run asserts both resets together, and the wait
after a ``presetn`` release is bounded (60 samples) rather than measured.
