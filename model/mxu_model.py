"""Lavender-MXU reference model"""

import random

LANES = 8
WINDOW = 4
QUEUE_DEPTH = 8
MASK_FIFO_DEPTH = 24
BYTE_BUFFER_DEPTH = 32
UNPACK_WIDTH = 4
VALUE_ROWS = 512
BITMAP_ROWS = 128
RESULT_ROWS = 512


def popcount(value):
    return bin(value).count("1")


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


class Operand:
    """One packed operand: a bitmap byte and a list of nonzero values per position."""

    def __init__(self, masks, values, width):
        self.masks = list(masks)
        self.width = width
        self.values = list(values)
        self.counts = [popcount(m & ((1 << width) - 1)) for m in self.masks]
        if sum(self.counts) != len(self.values):
            raise ValueError("value count does not match the bitmap")

    @classmethod
    def from_dense(cls, matrix, width):
        """Pack a dense K x width matrix (position-major)."""
        masks = []
        values = []
        for row in matrix:
            mask = 0
            for index, element in enumerate(row):
                if element:
                    mask |= 1 << index
                    values.append(element)
            masks.append(mask)
        return cls(masks, values, width)

    def dense(self):
        rows = []
        cursor = 0
        for mask in self.masks:
            row = []
            for index in range(self.width):
                if mask >> index & 1:
                    row.append(self.values[cursor])
                    cursor += 1
                else:
                    row.append(0)
            rows.append(row)
        return rows

    def bitmap_rows(self):
        rows = []
        for base in range(0, len(self.masks), 8):
            word = 0
            for offset in range(8):
                word |= (self.masks[base + offset] & 0xFF) << (8 * offset)
            rows.append(word)
        return rows

    def value_rows(self):
        rows = []
        for base in range(0, len(self.values), 8):
            word = 0
            for offset, element in enumerate(self.values[base:base + 8]):
                word |= (element & 0xFF) << (8 * offset)
            rows.append(word)
        return rows


class Stream:
    """Bitmap and value reads, byte buffer, mask FIFO and position queue of one operand."""

    def __init__(self, operand):
        self.counts = operand.counts
        self.total = len(self.counts)
        self.total_bytes = sum(self.counts)
        self.bitmap_rows = self.total // 8
        self.next_bitmap = 0
        self.bitmap_issued = {}
        self.mask_fifo = []
        self.known_bytes = 0
        self.next_value = 0
        self.value_issued = {}
        self.buffered = 0
        self.unpacked = 0
        self.queue = 0

    def issue_reads(self, cycle):
        in_flight = sum(1 for c in (cycle - 1, cycle - 2) if c in self.bitmap_issued)
        if self.next_bitmap < self.bitmap_rows and len(self.mask_fifo) + 8 * (in_flight + 1) <= MASK_FIFO_DEPTH:
            self.bitmap_issued[cycle] = self.next_bitmap
            self.next_bitmap += 1
        in_flight = sum(1 for c in (cycle - 1, cycle - 2) if c in self.value_issued)
        if 8 * self.next_value < self.known_bytes and self.buffered + 8 * (in_flight + 1) <= BYTE_BUFFER_DEPTH:
            self.value_issued[cycle] = self.next_value
            self.next_value += 1

    def unpack(self, cycle):
        """Return (u, bytes left) for cycle t; state changes wait for commit."""
        available = self.buffered
        row = self.value_issued.get(cycle - 2)
        if row is not None:
            available += min(8, self.total_bytes - 8 * row)
        used = 0
        count = 0
        limit = min(UNPACK_WIDTH, len(self.mask_fifo), self.total - self.unpacked, QUEUE_DEPTH - self.queue)
        while count < limit and used + self.mask_fifo[count] <= available:
            used += self.mask_fifo[count]
            count += 1
        return count, available - used

    def commit(self, cycle, unpacked, left, taken):
        del self.mask_fifo[:unpacked]
        self.unpacked += unpacked
        self.buffered = left
        self.queue += unpacked - taken
        row = self.bitmap_issued.get(cycle - 2)
        if row is not None:
            joined = self.counts[8 * row:8 * row + 8]
            self.mask_fifo.extend(joined)
            self.known_bytes += sum(joined)


class Tie:
    """Tie rules. RULE is the specification's, and KEEP_IDLE leaves the losing PE idle."""
    RULE = "spec"
    KEEP_IDLE = "idle"


def pick_column(slots, column, window_enable, rule=Tie.RULE, events=None, suppress=()):
    """Choose at most one item per PE for one column; return the picked (lane, slot) set.

    When events is a set, the rarer pick decisions are added to it: a tie's own-lane fallback as
    ("fallback", pe, column, slot) and an odd PE's choice as ("rank", pe, column, rank, candidate),
    where rank counts the earlier candidates that the even PEs took and candidate is 3 * slot plus
    0, 1 or 2 for the own lane, the lane below and the lane above. A decision whose event is in
    suppress leaves its PE idle instead, which shows whether the tile's timing depends on it.
    """
    taken = set()

    def pending(lane, slot):
        activation, weight, done = slots[slot][:3]
        return (activation >> lane & 1) and (weight >> column & 1) and not (done[column] >> lane & 1) \
            and (lane, slot) not in taken

    def first_candidate(pe):
        for slot in range(len(slots)):
            for lane in (pe, pe - 1, pe + 1):
                if 0 <= lane < LANES and pending(lane, slot):
                    return (lane, slot)
        return None

    def oldest_own(pe):
        for slot in range(len(slots)):
            if pending(pe, slot):
                return (pe, slot)
        return None

    if not window_enable:
        for pe in range(LANES):
            if slots and pending(pe, 0):
                taken.add((pe, 0))
        return taken

    def waiting(lane, slot):
        activation, weight, done = slots[slot][:3]
        return (activation >> lane & 1) and (weight >> column & 1) and not (done[column] >> lane & 1)

    def rank_of(pe, item):
        rank = 0
        for slot in range(len(slots)):
            for kind, lane in enumerate((pe, pe - 1, pe + 1)):
                if (lane, slot) == item:
                    return rank, 3 * slot + kind
                if 0 <= lane < LANES and waiting(lane, slot):
                    rank += 1
        return None

    for phase in ((0, 2, 4, 6), (1, 3, 5, 7)):
        choice = {pe: first_candidate(pe) for pe in phase}
        ranked = {}
        if phase[0] == 1:
            for pe, item in choice.items():
                if item is not None:
                    ranked[pe] = (("rank", pe, column) + rank_of(pe, item), item)
                    if events is not None:
                        events.add(ranked[pe][0])
        for pe in phase:
            upper = pe + 2
            if upper in choice and choice[pe] is not None and choice[pe] == choice[upper]:
                choice[upper] = None
                if rule == Tie.RULE:
                    choice[upper] = oldest_own(upper)
                if choice[upper] is not None:
                    event = ("fallback", upper, column, choice[upper][1])
                    if events is not None:
                        events.add(event)
                    if event in suppress:
                        choice[upper] = None
        for pe, (event, item) in ranked.items():
            if event in suppress and choice[pe] == item:
                choice[pe] = None
        for item in choice.values():
            if item is not None:
                taken.add(item)
    return taken


def run_compute(activation, weight, columns, window_enable=True, rule=Tie.RULE, events=None, suppress=()):
    """Simulate one COMPUTE from its start edge S = 0.

    Returns (T, first_entry, picks): completion edge, edge of the first window entry, and the
    list of (edge, lane, column, position) picks registered at each edge.
    """
    total = len(activation.masks)
    if total != len(weight.masks) or total % 8 or not 8 <= total <= 512:
        raise ValueError("K must be a multiple of 8 from 8 to 512")
    width = WINDOW if window_enable else 1
    weight_mask = (1 << columns) - 1
    streams = (Stream(activation), Stream(weight))
    window = []
    entered = 0
    retired = 0
    first_entry = None
    picks = []
    cycle = 0
    while retired < total:
        if cycle > 64 * total + 64:
            raise RuntimeError("model does not finish")

        # Read and unpack
        for stream in streams:
            stream.issue_reads(cycle)
        unpack = [stream.unpack(cycle) for stream in streams]

        # Pick
        for column in range(columns):
            for lane, slot in pick_column(window, column, window_enable, rule, events, suppress):
                window[slot][2][column] |= 1 << lane
                picks.append((cycle + 1, lane, column, window[slot][3]))

        # Retire leading empty slots
        retire = 0
        while retire < len(window):
            activation_mask, weight_bits, done, _ = window[retire]
            left = any(
                (activation_mask & ~done[c] & 0xFF) and (weight_bits >> c & 1)
                for c in range(columns))
            if left:
                break
            retire += 1
        del window[:retire]
        retired += retire

        # Take new positions
        offers = [stream.queue for stream in streams]
        intake = min(width - len(window), offers[0], offers[1])
        for _ in range(intake):
            position = entered
            window.append([activation.masks[position] & 0xFF, weight.masks[position] & weight_mask,
                           [0] * columns, position])
            entered += 1
        if intake and first_entry is None:
            first_entry = cycle + 1
        for stream, (u, left) in zip(streams, unpack):
            stream.commit(cycle, u, left, intake)
        cycle += 1
    return cycle, first_entry, picks


def multiply(activation, weight, columns):
    """Bit-exact contribution of one COMPUTE: acc[lane][column], INT32 wrap."""
    a_dense = activation.dense()
    w_dense = weight.dense()
    result = [[0] * columns for _ in range(LANES)]
    for k in range(len(a_dense)):
        for lane in range(LANES):
            a = a_dense[k][lane]
            if not a:
                continue
            for column in range(columns):
                result[lane][column] += a * w_dense[k][column]
    return [[wrap32(v) for v in row] for row in result]


def check_picks(activation, weight, columns, picks):
    """Every matching pair is picked exactly once."""
    seen = set()
    for _, lane, column, position in picks:
        key = (lane, column, position)
        if key in seen:
            raise AssertionError("item picked twice: %r" % (key,))
        seen.add(key)
    expected = 0
    for position in range(len(activation.masks)):
        a = popcount(activation.masks[position] & 0xFF)
        w = popcount(weight.masks[position] & ((1 << columns) - 1))
        expected += a * w
    if expected != len(seen):
        raise AssertionError("picked %d items, expected %d" % (len(seen), expected))


class Tile:
    """One COMPUTE's operands, expected timing and contribution."""

    def __init__(self, activation, weight, columns, window_enable=True):
        self.activation = activation
        self.weight = weight
        self.columns = columns
        self.window_enable = window_enable
        self.blocks = len(activation.masks) // 8
        end, first, picks = run_compute(activation, weight, columns, window_enable)
        check_picks(activation, weight, columns, picks)
        self.done_edge = end
        self.cycles = end - first
        self.first_entry = first
        self.product = multiply(activation, weight, columns)


def random_operand(rng, positions, width, density, value_range=(-128, 127)):
    matrix = []
    for _ in range(positions):
        row = []
        for _ in range(width):
            if rng.random() < density:
                value = 0
                while value == 0:
                    value = rng.randint(*value_range)
                row.append(value)
            else:
                row.append(0)
        matrix.append(row)
    return Operand.from_dense(matrix, width)


def random_tile(rng, positions, columns, density_a=0.5, density_w=0.5, window_enable=True):
    activation = random_operand(rng, positions, LANES, density_a)
    weight = random_operand(rng, positions, columns, density_w)
    return Tile(activation, weight, columns, window_enable)


def compute_word(act_value, act_bitmap, act_group, wt_value, wt_bitmap, wt_group, blocks, block, last):
    return (1 << 62 | (act_value & 0x1FF) | (act_bitmap & 0x7F) << 9 | (act_group & 1) << 16
            | (wt_value & 0x1FF) << 17 | (wt_bitmap & 0x7F) << 26 | (wt_group & 1) << 33
            | (blocks - 1 & 0x3F) << 34 | (block & 0x7F) << 40 | (1 if last else 0) << 47)


def read_word(row, beats):
    return 2 << 62 | (row & 0x1FF) | (beats - 1 & 0xFF) << 9


def fill_address(row, group, bitmap, pair):
    return (1 if pair else 0) << 11 | (group & 1) << 10 | (1 if bitmap else 0) << 9 | (row & 0x1FF)


# Steppings: 0 as released in every revision, 1 for stepping B of the 1.2 GHz revision
STEPPING = 0
STEPPINGS = (0, 1)
OPCODE_NOP = 0
OPCODE_COMPUTE = 1
OPCODE_READ = 2
OPCODE_UNKNOWN = 3
REGISTER_END = 0x18


def check_stepping(stepping):
    if stepping not in STEPPINGS:
        raise ValueError("stepping is 0 (as released) or 1 (stepping B), not %r" % (stepping,))
    return stepping


def command_kind(word, stepping=STEPPING):
    """Kind of a command word: compute, read, nop (stepping B's opcode 00) or unknown."""
    opcode = word >> 62 & 3
    if opcode == OPCODE_COMPUTE:
        return "compute"
    if opcode == OPCODE_READ:
        return "read"
    if opcode == OPCODE_NOP and check_stepping(stepping) == 1:
        return "nop"
    return "unknown"


def command_flags(word, stepping=STEPPING):
    """STATUS flags that a command sets by its opcode alone: bad_command for an unknown opcode."""
    return 4 if command_kind(word, stepping) == "unknown" else 0


def command_waits_for_results(word, stepping=STEPPING):
    """A READ, and in stepping B a NOP, starts only once every earlier last tile is in the result banks."""
    return command_kind(word, stepping) in ("read", "nop")


def nop_word(stepping=STEPPING):
    if check_stepping(stepping) != 1:
        raise ValueError("stepping 0 has no NOP: opcode 00 is unknown there")
    return OPCODE_NOP << 62


def unknown_word(stepping=STEPPING, low=0):
    """A command word with an unknown opcode: 00 in stepping 0 (as the released cases send), 11 in stepping B."""
    opcode = OPCODE_NOP if check_stepping(stepping) == 0 else OPCODE_UNKNOWN
    return opcode << 62 | (low & ((1 << 62) - 1))


def config_value(columns, stepping=STEPPING):
    """CONFIG: lanes, columns, window slots and, in bits 31:24, the stepping."""
    return LANES | columns << 8 | WINDOW << 16 | check_stepping(stepping) << 24


def register_access(offset, stepping=STEPPING):
    """Outcome of an APB access with the core running.

    "mapped" for the registers, "ignored" for an unmapped offset in stepping 0 (reads 0, writes do
    nothing, usual handshake) and "refused" for it in stepping B (apb_pslverr after the wait states
    of an access in reset, no effect, apb_prdata undefined).
    """
    offset &= 0xFC
    if offset < REGISTER_END:
        return "mapped"
    return "ignored" if check_stepping(stepping) == 0 else "refused"
