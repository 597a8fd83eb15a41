#!/usr/bin/env python3
"""Testbench vectors for Lavender-MXU"""

import argparse
import concurrent.futures
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mxu_model as model

# Step codes, decoded by the testbench
END = 0x00
FILL = 0x01
COMPUTE = 0x02
COMMAND = 0x03
APB_WRITE = 0x04
APB_READ = 0x05
WAIT_COMMAND = 0x06
WAIT_CYCLES = 0x07
COUNTS = 0x08
POLL = 0x09
STALL = 0x0A
STATUS = 0x0B
NOTE = 0x0C
PAUSE = 0x0D
FILL_WITH_NEXT = 0x0E
FILL_AT = 0x0F
APB_WRITE_MID = 0x10
WAIT_IDLE = 0x11
FIGURE = 0x12
APB_REFUSED = 0x13

# Register offsets
CONFIG = 0x00
CTRL = 0x04
STATUS_REG = 0x08
CYCLES = 0x0C
ACT_BASE = 0x10
WT_BASE = 0x14

READ_CONFLICT = 1
ROW_RANGE = 2
BAD_COMMAND = 4
OVERFLOW = 8
COUNT_LOST = 16

UNDEFINED = 0xFFFFFFFF

# Stepping of the cases: 0 as released, 1 for stepping B (set by --stepping)
STEPPING = 0


class Script:
    def __init__(self, name, columns, seed):
        self.name = name
        self.columns = columns
        self.rng = random.Random(seed)
        self.words = []
        self.commands = 0
        self.window_enable = True
        self.act_base = (0, 0)
        self.wt_base = (0, 0)
        self.stepping = STEPPING

    def step(self, code, argument=0, *data):
        self.words.append(code << 24 | (argument & 0xFFFFFF))
        self.words.extend(d & 0xFFFFFFFF for d in data)

    def note(self, text):
        raw = text.encode("ascii")
        raw += b"\0" * (-len(raw) % 4)
        packed = [int.from_bytes(raw[i:i + 4], "little") for i in range(0, len(raw), 4)]
        self.step(NOTE, len(packed), *packed)

    # Fill operand rows
    def beat_words(self, address, low, high):
        return [address, low & 0xFFFFFFFF, low >> 32, high & 0xFFFFFFFF, high >> 32]

    def fill_rows(self, rows, start, group, bitmap):
        """Fill consecutive rows in pairs; an odd tail goes as a single row with junk above it."""
        index = 0
        while index < len(rows):
            row = start + index
            if index + 1 < len(rows):
                self.step(FILL, 0, *self.beat_words(model.fill_address(row, group, bitmap, True),
                                                    rows[index], rows[index + 1]))
                index += 2
            else:
                junk = self.rng.getrandbits(64)
                self.step(FILL, 0, *self.beat_words(model.fill_address(row, group, bitmap, False),
                                                    rows[index], junk))
                index += 1

    def fill_tile(self, tile, place):
        self.fill_rows(tile.activation.bitmap_rows(), place.act_bitmap, place.act_group, True)
        self.fill_rows(tile.activation.value_rows(), place.act_value, place.act_group, False)
        self.fill_rows(tile.weight.bitmap_rows(), place.wt_bitmap, place.wt_group, True)
        self.fill_rows(tile.weight.value_rows(), place.wt_value, place.wt_group, False)

    # Send commands
    def compute(self, tile, place, block, last, undefined=False, force=False, dropped=False):
        word = model.compute_word(
            (place.act_value - self.act_base[0]) % 512, (place.act_bitmap - self.act_base[1]) % 128,
            place.act_group, (place.wt_value - self.wt_base[0]) % 512,
            (place.wt_bitmap - self.wt_base[1]) % 128, place.wt_group, tile.blocks, block, last)
        if tile.window_enable != self.window_enable:
            raise ValueError("tile timed with the wrong window setting")
        done = UNDEFINED if undefined else tile.done_edge
        cycles = UNDEFINED if undefined else tile.cycles
        product = [tile.product[lane][column] for lane in range(model.LANES) for column in range(self.columns)]
        flags = (1 if force else 0) | (2 if dropped else 0)
        self.step(COMPUTE, flags, word & 0xFFFFFFFF, word >> 32, done, cycles, *product)
        self.commands += 1
        return self.commands - 1

    def command(self, word, force=False, dropped=False):
        flags = (1 if force else 0) | (2 if dropped else 0)
        self.step(COMMAND, flags, word & 0xFFFFFFFF, word >> 32)
        self.commands += 1
        return self.commands - 1

    def nop(self, force=False, dropped=False, low=0):
        return self.command(model.nop_word(self.stepping) | (low & ((1 << 62) - 1)), force, dropped)

    def refused(self, address, write=False, data=0):
        """An access that stepping B refuses with apb_pslverr; the bench does not read apb_prdata."""
        if model.register_access(address, self.stepping) != "refused":
            raise ValueError("offset %02x is not refused in stepping %d" % (address, self.stepping))
        self.step(APB_REFUSED, (address & 0xFF) | (0x100 if write else 0), data)

    def read(self, row, beats):
        return self.command(model.read_word(row, beats))

    def read_block(self, block):
        return self.read(4 * block, 2 * self.columns)

    # Access registers
    def apb_write(self, address, data):
        self.step(APB_WRITE, address, data)
        if address == CTRL:
            self.window_enable = bool(data & 1)
        if address == ACT_BASE:
            self.act_base = (data & 0x1FF, data >> 16 & 0x7F)
        if address == WT_BASE:
            self.wt_base = (data & 0x1FF, data >> 16 & 0x7F)

    def apb_write_mid(self, address, data):
        """Write while the latest COMPUTE runs; the bench fails if it lands outside it."""
        self.step(APB_WRITE_MID, address, data)
        if address == CTRL:
            self.window_enable = bool(data & 1)

    def apb_read(self, address, expect, mask=0xFFFFFFFF):
        self.step(APB_READ, address, expect, mask)

    def status(self, flags):
        self.step(STATUS, flags)

    def wait_command(self, index):
        self.step(WAIT_COMMAND, index)

    def wait_idle(self):
        self.step(WAIT_IDLE)

    def wait_cycles(self, cycles):
        self.step(WAIT_CYCLES, cycles)

    def counts(self):
        self.step(COUNTS)

    def poll(self, on):
        self.step(POLL, 1 if on else 0)

    def stall(self, percent):
        self.step(STALL, percent)

    def pause(self, code):
        self.step(PAUSE, code)

    def figure(self, kind):
        self.step(FIGURE, kind)

    def end(self):
        self.step(END)

    def reset_core(self):
        """The bench resets the core at this pause; registers return to reset values."""
        self.window_enable = True
        self.act_base = (0, 0)
        self.wt_base = (0, 0)

    def write(self, folder, generator):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by %s, do not edit (COLUMNS=%d)\n" % (generator, self.columns))
            for word in self.words:
                handle.write("%08x\n" % word)
        return path, len(self.words)


class Place:
    def __init__(self, act_value=0, act_bitmap=0, wt_value=0, wt_bitmap=0, act_group=0, wt_group=1):
        self.act_value = act_value
        self.act_bitmap = act_bitmap
        self.wt_value = wt_value
        self.wt_bitmap = wt_bitmap
        self.act_group = act_group
        self.wt_group = wt_group


REGION_A = Place(0, 0, 0, 0)
REGION_B = Place(256, 64, 256, 64)


def random_tile(rng, columns, positions=256, density=0.5, window_enable=True, density_w=None):
    return model.random_tile(rng, positions, columns, density, density if density_w is None else density_w,
                             window_enable)


def bounded_tile(rng, columns, positions, rows, window_enable=True):
    """Random 50% tile whose activation value stream fits in the given rows."""
    while True:
        tile = random_tile(rng, columns, positions=positions, window_enable=window_enable)
        if len(tile.activation.value_rows()) <= rows and len(tile.weight.value_rows()) <= rows:
            return tile


def tile_from(activation, weight, columns, window_enable=True):
    return model.Tile(activation, weight, columns, window_enable)


def finish(script):
    script.wait_idle()
    script.counts()
    script.status(0)
    script.end()


# Build the runs

def workload(columns, seed):
    script = Script("workload", columns, seed)
    rng = script.rng
    script.note("sustained K=256 tiles at 50% density")
    script.stall(30)
    script.poll(True)
    regions = (REGION_A, REGION_B)
    tiles = [bounded_tile(rng, columns, 256, 256) for _ in range(24)]
    pending = {}
    for index, tile in enumerate(tiles):
        place = regions[index % 2]
        if index >= 2:
            script.wait_command(pending[index - 2])
        script.fill_tile(tile, place)
        block = columns * (index % 8)
        pending[index] = script.compute(tile, place, block=block, last=True)
        script.read_block(block)
        if index % 6 == 5:
            script.note("tile %d queued" % index)
    script.wait_idle()
    script.poll(False)
    script.figure(2)
    finish(script)
    return script


def dense(columns, seed):
    script = Script("dense", columns, seed)
    rng = script.rng
    script.stall(20)
    script.note("dense K=256 tile")
    tile = random_tile(rng, columns, density=1.0)
    script.fill_tile(tile, REGION_A)
    script.compute(tile, REGION_A, block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.counts()
    script.figure(1)

    # Queue a READ right behind its COMPUTE
    script.note("READ queued right behind its COMPUTE")
    second = random_tile(rng, columns, positions=64, density=1.0)
    script.fill_tile(second, REGION_B)
    script.compute(second, REGION_B, block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.counts()

    # Race fills against the bank reads of bitmap row 0 (edge S+1) and value row 0 (edge S+4)
    script.note("operand read edges against fills")
    base = random_tile(rng, columns, positions=16, density=1.0)
    shifted = [((v + 37 + 128) % 256 - 128) or 1 for v in base.activation.values[:8]]
    changed = model.Operand(base.activation.masks, shifted + base.activation.values[8:], 8)
    changed_tile = tile_from(changed, base.weight, columns)
    new_row0 = changed.value_rows()[0]
    for offset, expect in ((2, changed_tile), (3, base)):
        script.fill_tile(base, REGION_A)
        script.wait_cycles(4)
        script.compute(expect, REGION_A, block=8, last=True)
        script.step(FILL_AT, offset, *script.beat_words(model.fill_address(0, 0, False, False),
                                                        new_row0, rng.getrandbits(64)))
        script.read_block(8)
        script.wait_idle()
        script.counts()

    sparse_base = random_tile(rng, columns, positions=16, density=0.5)
    lane_swapped = [((m & 0x55) << 1 | (m & 0xAA) >> 1) for m in sparse_base.activation.masks[:8]]
    moved = model.Operand(lane_swapped + sparse_base.activation.masks[8:], sparse_base.activation.values, 8)
    moved_tile = tile_from(moved, sparse_base.weight, columns)
    new_bitmap0 = moved.bitmap_rows()[0]
    for early, expect in ((True, moved_tile), (False, sparse_base)):
        script.fill_tile(sparse_base, REGION_A)
        script.wait_cycles(4)
        beat = script.beat_words(model.fill_address(0, 0, True, False), new_bitmap0, rng.getrandbits(64))
        if early:
            script.step(FILL_WITH_NEXT, 0, *beat)
            script.compute(expect, REGION_A, block=8, last=True)
        else:
            script.compute(expect, REGION_A, block=8, last=True)
            script.step(FILL_AT, 0, *beat)
        script.read_block(8)
        script.wait_idle()
        script.counts()
    finish(script)
    return script


def window_off(columns, seed):
    script = Script("window_off", columns, seed)
    rng = script.rng
    script.stall(25)
    script.note("window disabled, K cycles")
    script.apb_write(CTRL, 0)
    script.apb_read(CTRL, 0, 1)
    first = random_tile(rng, columns, window_enable=False)
    dense_tile = random_tile(rng, columns, density=1.0, window_enable=False)
    script.fill_tile(first, REGION_A)
    script.compute(first, REGION_A, block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.fill_tile(dense_tile, REGION_A)
    script.compute(dense_tile, REGION_A, block=4, last=True)
    script.read_block(4)
    script.wait_idle()
    script.counts()

    # Change window enable while a tile runs
    script.note("window enable written mid-tile")
    running = bounded_tile(rng, columns, 512, 256, window_enable=False)
    queued = random_tile(rng, columns, window_enable=True)
    script.fill_tile(running, REGION_A)
    script.fill_tile(queued, REGION_B)
    script.compute(running, REGION_A, block=0, last=True)
    script.apb_write_mid(CTRL, 1)
    script.compute(queued, REGION_B, block=8, last=True)
    script.read_block(0)
    script.read_block(8)
    script.wait_idle()
    running = bounded_tile(rng, columns, 512, 256, window_enable=True)
    queued = random_tile(rng, columns, window_enable=False)
    script.fill_tile(running, REGION_A)
    script.fill_tile(queued, REGION_B)
    script.compute(running, REGION_A, block=0, last=True)
    script.apb_write_mid(CTRL, 0)
    script.compute(queued, REGION_B, block=8, last=True)
    script.read_block(0)
    script.read_block(8)
    script.wait_idle()
    script.counts()
    script.apb_write(CTRL, 1)
    script.apb_read(CTRL, 1, 1)
    finish(script)
    return script


def back_to_back(columns, seed):
    script = Script("back_to_back", columns, seed)
    rng = script.rng
    script.stall(40)
    script.note("back-to-back K=8 tiles")
    tiles = []
    for index in range(8):
        tile = random_tile(rng, columns, positions=8, density=0.5)
        place = Place(8 * index, 2 * index, 8 * index, 2 * index)
        script.fill_tile(tile, place)
        tiles.append((tile, place))
    for index, (tile, place) in enumerate(tiles):
        script.compute(tile, place, block=columns * index, last=True)
    script.wait_idle()
    for index in range(8):
        script.read_block(columns * index)
    script.wait_idle()
    script.counts()

    # Run tiles without products
    script.note("tiles without products")
    lanes_low = model.Operand([0x0F] * 8, [rng.randint(1, 100) for _ in range(32)], 8)
    weight = model.random_operand(rng, 8, columns, 0.5)
    no_and = tile_from(lanes_low, model.Operand([0] * 8, [], columns), columns)
    both_zero = tile_from(model.Operand([0] * 8, [], 8), model.Operand([0] * 8, [], columns), columns)
    disjoint_a = model.Operand([0x0F if k % 2 else 0 for k in range(8)], [rng.randint(1, 50) for _ in range(16)], 8)
    disjoint_w = model.Operand([0 if k % 2 else 0x3 for k in range(8)], [rng.randint(1, 50) for _ in range(8)],
                               columns)
    disjoint = tile_from(disjoint_a, disjoint_w, columns)
    dense8 = random_tile(rng, columns, positions=8, density=1.0)
    for index, tile in enumerate((dense8, no_and, both_zero, disjoint)):
        place = Place(64 + 8 * index, 32 + 2 * index, 64 + 8 * index, 32 + 2 * index)
        script.fill_tile(tile, place)
    for index, tile in enumerate((dense8, no_and, both_zero, disjoint)):
        place = Place(64 + 8 * index, 32 + 2 * index, 64 + 8 * index, 32 + 2 * index)
        script.compute(tile, place, block=40 + columns * index, last=True)
    script.wait_idle()
    for index in range(4):
        script.read_block(40 + columns * index)
    script.wait_idle()
    script.counts()

    # Overfill the cycle-count FIFO, losing the ninth and tenth counts
    script.note("cycle-count FIFO overflow")
    for index in range(10):
        tile, place = tiles[index % 8]
        script.compute(tile, place, block=columns * index, last=True)
    script.wait_idle()
    script.status(COUNT_LOST)
    script.counts()
    for index in range(10):
        script.read_block(columns * index)
    finish(script)
    return script


def accumulate(columns, seed):
    script = Script("accumulate", columns, seed)
    rng = script.rng
    script.stall(20)
    script.note("K=1024 from two K=512 COMPUTEs")
    first = bounded_tile(rng, columns, 512, 256)
    second = bounded_tile(rng, columns, 512, 256)
    script.fill_tile(first, REGION_A)
    script.fill_tile(second, REGION_B)
    script.compute(first, REGION_A, block=0, last=False)
    script.compute(second, REGION_B, block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.counts()

    script.note("K=1024 from eight K=128 COMPUTEs")
    parts = [bounded_tile(rng, columns, 128, 128) for _ in range(8)]
    places = [Place(128 * (i % 4), 16 * (i % 4), 128 * (i % 4), 16 * (i % 4)) for i in range(8)]
    issued = {}
    for index, tile in enumerate(parts):
        if index >= 4:
            script.wait_command(issued[index - 4])
        script.fill_tile(tile, places[index])
        issued[index] = script.compute(tile, places[index], block=12, last=index == 7)
    script.read_block(12)
    script.wait_idle()
    script.counts()

    # Read an older result between two parts of an open tile
    script.note("READ between two parts of one tile")
    part_one = random_tile(rng, columns, positions=64)
    part_two = random_tile(rng, columns, positions=64)
    script.fill_tile(part_one, REGION_A)
    script.fill_tile(part_two, REGION_B)
    script.compute(part_one, REGION_A, block=20, last=False)
    script.read_block(0)
    script.compute(part_two, REGION_B, block=20, last=True)
    script.read_block(20)
    finish(script)
    return script


def operands(columns, seed):
    script = Script("operands", columns, seed)
    rng = script.rng
    script.stall(30)

    # Fill an odd-length stream next to a resident tile
    script.note("odd-length stream beside a resident tile")
    resident = random_tile(rng, columns, positions=64)
    odd = None
    while odd is None or len(odd.activation.value_rows()) % 2 == 0:
        odd = random_tile(rng, columns, positions=64)
    odd_rows = len(odd.activation.value_rows())
    resident_place = Place(100, 40, 100, 40)
    odd_place = Place(100 - odd_rows, 30, 200, 50)
    script.fill_tile(resident, resident_place)
    script.fill_tile(odd, odd_place)
    script.compute(odd, odd_place, block=0, last=True)
    script.compute(resident, resident_place, block=8, last=True)
    script.read_block(0)
    script.read_block(8)
    script.wait_idle()
    script.counts()
    script.status(0)

    # Put both operands in one group, whose results and count are not defined
    script.note("both operands in group 0")
    shared = random_tile(rng, columns, positions=32)
    shared_place = Place(300, 100, 400, 110, act_group=0, wt_group=0)
    script.fill_tile(shared, shared_place)
    script.compute(shared, shared_place, block=16, last=True, undefined=True)
    script.wait_idle()
    script.status(READ_CONFLICT)
    script.apb_read(CYCLES, 0x80000000, 0x80000000)
    script.apb_read(CYCLES, 0, 0xFFFFFFFF)
    normal = random_tile(rng, columns, positions=32)
    script.fill_tile(normal, REGION_A)
    script.compute(normal, REGION_A, block=16, last=True)
    script.read_block(16)
    script.wait_idle()
    script.counts()
    script.status(0)

    # Fill and read rows past the end of a store
    script.note("rows past the end")
    wrap = None
    while wrap is None or len(wrap.activation.value_rows()) < 3:
        wrap = random_tile(rng, columns, positions=8, density=0.45)
    rows = wrap.activation.value_rows()
    script.step(FILL, 0, *script.beat_words(model.fill_address(511, 0, False, True), rows[0], rng.getrandbits(64)))
    script.status(ROW_RANGE)
    script.fill_rows(rows[1:], 0, 0, False)
    script.fill_rows(wrap.activation.bitmap_rows(), 127, 0, True)
    script.fill_rows(wrap.weight.bitmap_rows(), 20, 1, True)
    script.fill_rows(wrap.weight.value_rows(), 30, 1, False)
    script.step(FILL, 0, *script.beat_words(model.fill_address(127, 1, True, True), 0, 0))
    script.status(ROW_RANGE)
    script.step(FILL, 0, *script.beat_words(model.fill_address(200, 1, True, False), 0, 0))
    script.status(ROW_RANGE)
    script.compute(wrap, Place(511, 127, 30, 20), block=24, last=True)
    script.read_block(24)
    script.wait_idle()
    script.status(ROW_RANGE)
    script.counts()

    # Wrap result rows past 511 on write and on READ
    edge_tile = random_tile(rng, columns, positions=16)
    edge_place = Place(450, 90, 450, 90)
    script.fill_tile(edge_tile, edge_place)
    script.compute(edge_tile, edge_place, block=127, last=True)
    script.wait_idle()
    script.status(ROW_RANGE)
    script.read(508, 2 * columns)
    script.wait_idle()
    script.status(ROW_RANGE)
    script.counts()

    # Add base registers to the command's rows
    script.note("base registers")
    script.apb_write(ACT_BASE, 500 | 120 << 16)
    script.apb_write(WT_BASE, 7 | 3 << 16)
    script.apb_read(ACT_BASE, 500 | 120 << 16, 0x007F01FF)
    script.apb_read(WT_BASE, 7 | 3 << 16, 0x007F01FF)
    based = random_tile(rng, columns, positions=64)
    based_place = Place(10, 2, 7, 3)
    script.fill_tile(based, based_place)
    script.compute(based, based_place, block=28, last=True)
    script.read_block(28)
    script.wait_idle()
    script.status(ROW_RANGE)
    script.apb_write(ACT_BASE, 100 | 10 << 16)
    inside = Place(150, 20, 60, 13)
    script.fill_tile(based, inside)
    script.compute(based, inside, block=32, last=True)
    script.read_block(32)
    script.wait_idle()
    script.status(0)
    script.apb_write(ACT_BASE, 0)
    script.apb_write(WT_BASE, 0)
    script.counts()

    # Set weight bitmap bits C to 7, which the tile ignores
    script.note("weight bitmap bits above the columns")
    plain = random_tile(rng, columns, positions=32)
    junk = [m | (rng.getrandbits(8 - columns) << columns) for m in plain.weight.masks]
    marked = tile_from(plain.activation, model.Operand(junk, plain.weight.values, columns), columns)
    script.fill_tile(marked, REGION_B)
    script.compute(marked, REGION_B, block=60, last=True)
    script.read_block(60)
    script.wait_idle()
    script.counts()

    # Run ties where the upper PE falls back to its own lane
    script.note("pick ties")
    for index, tile in enumerate(tie_tiles(rng, columns, 4)):
        place = Place(32 * index, 4 * index, 32 * index, 4 * index)
        script.fill_tile(tile, place)
        script.compute(tile, place, block=36 + columns * index, last=True)
        script.read_block(36 + columns * index)
    script.wait_idle()
    script.counts()

    # Swap the operands' groups, then put both in group 1
    script.note("activation in group 1, weights in group 0")
    swapped = random_tile(rng, columns, positions=64)
    swapped_place = Place(40, 60, 20, 70, act_group=1, wt_group=0)
    script.fill_tile(swapped, swapped_place)
    script.compute(swapped, swapped_place, block=80, last=True)
    script.read_block(80)
    script.wait_idle()
    script.counts()
    script.status(0)
    script.note("both operands in group 1")
    shared = random_tile(rng, columns, positions=32)
    shared_place = Place(300, 100, 400, 110, act_group=1, wt_group=1)
    script.fill_tile(shared, shared_place)
    script.compute(shared, shared_place, block=88, last=True, undefined=True)
    script.wait_idle()
    script.status(READ_CONFLICT)
    script.apb_read(CYCLES, 0x80000000, 0x80000000)
    script.apb_read(CYCLES, 0, 0xFFFFFFFF)

    # Fill odd-length bitmap streams right below resident ones, ending once in each bitmap bank
    script.note("odd-length bitmap streams beside resident tiles")
    for index, tail in enumerate((53, 84)):
        resident = random_tile(rng, columns, positions=32)
        short = random_tile(rng, columns, positions=24)
        resident_place = Place(340, tail + 1, 340, tail + 1)
        short_place = Place(300, tail - 2, 300, tail - 2)
        script.fill_tile(resident, resident_place)
        script.fill_tile(short, short_place)
        script.compute(short, short_place, block=92, last=True)
        script.compute(resident, resident_place, block=100, last=True)
        script.read_block(92)
        script.read_block(100)
        script.wait_idle()
        script.counts()

    # Read the register map
    script.note("register map")
    script.apb_read(CONFIG, model.config_value(columns, script.stepping))
    script.apb_read(CTRL, 1, 1)
    if script.stepping == 0:
        script.apb_read(0x18, 0)
        script.apb_read(0xFC, 0)
        script.apb_write(0x20, 0xFFFFFFFF)
        script.apb_read(0x20, 0)
    else:
        refused_offsets(script, rng)
    script.apb_read(CYCLES, 0)
    script.apb_read(STATUS_REG, 0, 0x11F)
    finish(script)
    return script


def tie_tiles(rng, columns, count):
    """Random tiles on which the fallback rule changes the cycle count."""
    found = []
    while len(found) < count:
        matrix_a = []
        for _ in range(32):
            row = []
            for lane in range(model.LANES):
                density = 0.85 if lane % 2 else 0.3
                row.append(rng.randint(1, 90) * rng.choice((1, -1)) if rng.random() < density else 0)
            matrix_a.append(row)
        activation = model.Operand.from_dense(matrix_a, model.LANES)
        weight = model.random_operand(rng, 32, columns, 0.7)
        spec_end = model.run_compute(activation, weight, columns)[0]
        idle_end = model.run_compute(activation, weight, columns, rule=model.Tie.KEEP_IDLE)[0]
        if spec_end < idle_end:
            found.append(tile_from(activation, weight, columns))
    return found


def rare_pick_tile(rng, columns, positions=32):
    """Random tile whose lane densities alternate or vary, so that ties and lost candidates are common."""
    style = rng.randrange(3)
    high = rng.choice((0.7, 0.85, 1.0))
    low = rng.choice((0.1, 0.3, 0.5))
    if style == 0:
        densities = [rng.choice((0.1, 0.3, 0.5, 0.7, 0.9, 1.0)) for _ in range(model.LANES)]
    else:
        densities = [high if (lane + style) % 2 == 0 else low for lane in range(model.LANES)]
    matrix = []
    for _ in range(positions):
        matrix.append([rng.randint(1, 90) * rng.choice((1, -1)) if rng.random() < densities[lane] else 0
                       for lane in range(model.LANES)])
    activation = model.Operand.from_dense(matrix, model.LANES)
    weight = model.random_operand(rng, positions, columns, rng.choice((0.3, 0.5, 0.7, 0.9)))
    return activation, weight


def sensitive_tiles(rng, columns, patience=300, limit=4000):
    """Tiles on which each rare pick decision, left undone, would move the completion edge."""
    found = []
    covered = set()
    idle = 0
    for _ in range(limit):
        activation, weight = rare_pick_tile(rng, columns)
        events = set()
        end = model.run_compute(activation, weight, columns, events=events)[0]
        added = False
        for event in sorted(events - covered):
            if event[0] == "rank" and event[3] < 2:
                continue
            if model.run_compute(activation, weight, columns, suppress={event})[0] != end:
                covered.add(event)
                added = True
        if added:
            found.append(tile_from(activation, weight, columns))
            idle = 0
        else:
            idle += 1
            if idle >= patience:
                break
    return found, len(covered)


def picks(columns, seed):
    script = Script("picks", columns, seed)
    rng = script.rng
    script.stall(20)
    tiles, decisions = sensitive_tiles(rng, columns)
    script.note("%d tiles timing %d rare pick decisions" % (len(tiles), decisions))
    places = [Place(64 * i, 8 * i, 64 * i, 8 * i) for i in range(4)]
    issued = {}
    for index, tile in enumerate(tiles):
        if index % 4 == 0 and index > 0:
            script.wait_idle()
            script.counts()
        elif index >= 4:
            script.wait_command(issued[index - 4])
        place = places[index % 4]
        block = columns * (index % 8)
        script.fill_tile(tile, place)
        issued[index] = script.compute(tile, place, block=block, last=True)
        script.read_block(block)
    finish(script)
    return script


def commands(columns, seed):
    script = Script("commands", columns, seed)
    rng = script.rng
    script.stall(35)

    # Queue a READ behind a long COMPUTE
    script.note("credit order")
    older = random_tile(rng, columns, positions=32)
    script.fill_tile(older, REGION_B)
    script.compute(older, REGION_B, block=4, last=True)
    script.wait_idle()
    long_tile = random_tile(rng, columns, density=1.0)
    script.fill_tile(long_tile, REGION_A)
    script.compute(long_tile, REGION_A, block=8, last=False)
    script.read_block(4)
    script.command(model.read_word(4, 1))
    script.compute(older, REGION_B, block=8, last=True)
    script.read_block(8)
    script.wait_idle()
    script.counts()

    # Send unknown opcodes
    script.note("unknown opcodes")
    script.command(model.unknown_word(script.stepping))
    script.wait_idle()
    script.status(BAD_COMMAND)
    script.command(0xC000FFFFFFFFFFFF)
    script.wait_idle()
    script.status(BAD_COMMAND)
    script.counts()

    # Fill the queue and count every credit
    script.note("full queue")
    small = [random_tile(rng, columns, positions=16) for _ in range(3)]
    places = [Place(300 + 16 * i, 100 + 2 * i, 300 + 16 * i, 100 + 2 * i) for i in range(3)]
    for tile, place in zip(small, places):
        script.fill_tile(tile, place)
    for round_index in range(3):
        script.compute(long_tile, REGION_A, block=0, last=True)
        for index, (tile, place) in enumerate(zip(small, places)):
            script.compute(tile, place, block=12 + 4 * index, last=True)
        for index in range(3):
            script.read_block(12 + 4 * index)
        script.read_block(0)
        script.wait_idle()
        script.counts()
    script.status(0)
    if script.stepping == 1:
        nop_cases(script, older, long_tile, small, places)

    # Break the credit rule to overflow the queue
    script.note("queue overflow")
    script.compute(long_tile, REGION_A, block=0, last=True)
    for index in range(3):
        script.compute(small[index], places[index], block=12 + 4 * index, last=True)
    script.compute(small[0], places[0], block=24, last=True, force=True)
    script.compute(small[1], places[1], block=28, last=True, force=True, dropped=True)
    script.wait_idle()
    script.status(OVERFLOW)
    script.counts()
    script.read_block(0)
    script.read_block(24)
    script.read_block(28)
    if script.stepping == 1:
        nop_overflow(script, long_tile)
    finish(script)
    return script


def reset_core(columns, seed):
    script = Script("reset_core", columns, seed)
    rng = script.rng
    script.stall(30)
    long_tile = random_tile(rng, columns, positions=512, density=1.0, density_w=0.5)
    rerun_values = list(long_tile.activation.values)
    rerun_values[:8] = [((v * 3) % 251) - 125 or 5 for v in rerun_values[:8]]
    rerun_operand = model.Operand(long_tile.activation.masks, rerun_values, 8)
    rerun = tile_from(rerun_operand, long_tile.weight, columns)
    short = [random_tile(rng, columns, positions=16) for _ in range(3)]
    wide = Place(0, 0, 0, 0)
    script.fill_tile(long_tile, wide)
    for parity in range(2):
        script.note("core reset with three commands queued, access count %s" % ("odd", "even")[parity])
        script.compute(long_tile, wide, block=0, last=True)
        for index in range(3):
            if script.stepping == 1 and parity == 1 and index == 0:
                script.nop()
                continue
            script.compute(short[index], Place(0, 0, 300 + 8 * index, 100 + 2 * index), block=4 + 4 * index,
                           last=True)
        script.pause(10 + parity)
        script.reset_core()
        script.step(FILL, 0, *script.beat_words(model.fill_address(0, 0, False, False),
                                                rerun_operand.value_rows()[0], rng.getrandbits(64)))
        script.compute(rerun, wide, block=0, last=True)
        script.read_block(0)
        script.wait_idle()
        script.apb_read(CTRL, 1, 1)
        script.apb_read(ACT_BASE, 0, 0x007F01FF)
        script.apb_read(WT_BASE, 0, 0x007F01FF)
        script.counts()
        script.status(0)
        script.fill_rows([long_tile.activation.value_rows()[0]], 0, 0, False)

    # Cut a tile marked last at its completion edge, which must leave older results alone
    script.note("core reset at the completion of a tile")
    kept = random_tile(rng, columns, positions=32)
    cut = random_tile(rng, columns, positions=64)
    script.fill_tile(kept, Place(300, 100, 300, 100))
    script.fill_tile(cut, Place(340, 110, 340, 110))
    script.compute(kept, Place(300, 100, 300, 100), block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.counts()
    script.compute(cut, Place(340, 110, 340, 110), block=100, last=True)
    script.pause(12)
    script.reset_core()
    script.read_block(0)
    finish(script)
    return script


def reset_apb(columns, seed):
    script = Script("reset_apb", columns, seed)
    rng = script.rng
    script.stall(30)
    tiles = [random_tile(rng, columns, positions=64) for _ in range(4)]
    places = [Place(64 * i, 8 * i, 64 * i, 8 * i) for i in range(4)]
    for tile, place in zip(tiles, places):
        script.fill_tile(tile, place)
    for variant in range(4):
        script.note("APB reset alone, variant %d" % variant)
        for index in range(2):
            script.compute(tiles[index], places[index], block=4 * index, last=True)
        script.wait_idle()
        script.command(model.unknown_word(script.stepping))
        script.wait_idle()
        for index in range(2, 4):
            script.compute(tiles[index], places[index], block=4 * index, last=True)
        script.read_block(0)
        script.pause(20 + variant)
        script.wait_idle()
        for index in range(4):
            script.read_block(4 * index)
        script.wait_idle()
        script.counts()
        script.status(0)
    script.note("APB reset during an access")
    script.pause(25)
    if script.stepping == 1:
        script.note("unmapped offsets around both resets")
        script.pause(26)
    finish(script)
    return script


def reset_race(columns, seed):
    script = Script("reset_race", columns, seed)
    rng = script.rng
    script.stall(10)
    tile = random_tile(rng, columns, positions=32)
    script.fill_tile(tile, REGION_A)
    script.note("resets asserted next to an APB write")
    script.pause(30)
    script.compute(tile, REGION_A, block=0, last=True)
    script.read_block(0)
    script.wait_idle()
    script.counts()

    # Assert presetn while pclk still sees a short core reset
    script.note("presetn at the end of a short core reset")
    script.pause(31)
    script.reset_core()
    script.compute(tile, REGION_A, block=4, last=True)
    script.read_block(4)
    script.wait_idle()
    script.counts()

    # Take both resets from the pins in test mode, then return to mission mode
    script.note("resets from the pins with test_mode high")
    script.pause(32)
    script.reset_core()
    script.compute(tile, REGION_A, block=8, last=True)
    script.read_block(8)
    finish(script)
    return script


def clock_ratio(columns, seed):
    script = Script("clock_ratio", columns, seed)
    rng = script.rng
    script.stall(30)
    tiles = [random_tile(rng, columns, positions=16) for _ in range(2)]
    places = [Place(16 * i, 2 * i, 16 * i, 2 * i) for i in range(2)]
    for tile, place in zip(tiles, places):
        script.fill_tile(tile, place)
    for step in range(5):
        script.pause(40 + step)
        script.note("core clock setting %d" % step)
        for index, (tile, place) in enumerate(zip(tiles, places)):
            script.compute(tile, place, block=columns * index, last=True)
        script.read_block(0)
        script.wait_idle()
        pattern = rng.getrandbits(9) | rng.getrandbits(7) << 16
        script.apb_write(ACT_BASE, pattern)
        script.apb_read(ACT_BASE, pattern, 0x007F01FF)
        script.apb_write(ACT_BASE, 0)
        script.counts()
        script.status(0)
    script.pause(45)
    finish(script)
    return script


def nop_cases(script, older, long_tile, small, places):
    """Stepping B: NOP alone, behind tiles with and without last, in a full queue and at overflow."""
    columns = script.columns
    script.note("NOP alone, every bit but the opcode set")
    script.wait_idle()
    script.nop(low=(1 << 62) - 1)
    script.wait_idle()
    script.status(0)

    # The bench takes the READ latency from an idle READ, then the READ start behind a last tile
    script.note("READ alone, then READ right behind a last tile")
    script.read_block(0)
    script.wait_idle()
    script.compute(older, REGION_B, block=32, last=True)
    script.read_block(32)
    script.wait_idle()
    script.note("NOP behind a last tile, READ behind the NOP")
    script.compute(older, REGION_B, block=36, last=True)
    script.nop(low=model.read_word(0, 256) | model.compute_word(1, 1, 1, 1, 1, 1, 64, 36, True))
    script.read_block(36)
    script.wait_idle()
    script.status(0)
    script.note("NOP and READ behind two last tiles")
    script.compute(small[0], places[0], block=40, last=True)
    script.compute(small[1], places[1], block=44, last=True)
    script.nop()
    script.read_block(40)
    script.read_block(44)
    script.wait_idle()
    script.note("unknown opcode behind a last tile does not wait")
    script.compute(older, REGION_B, block=48, last=True)
    script.command(model.unknown_word(script.stepping, 0x123456789))
    script.read_block(48)
    script.wait_idle()
    script.status(BAD_COMMAND)
    script.note("NOP behind a tile without last")
    script.compute(small[0], places[0], block=52, last=False)
    script.nop()
    script.compute(small[1], places[1], block=52, last=True)
    script.nop()
    script.read_block(52)
    script.wait_idle()
    script.counts()
    script.status(0)

    # Four NOPs wait behind a long tile, the fourth sent past the credits; a fifth is dropped
    script.note("NOPs in a full queue")
    script.compute(long_tile, REGION_A, block=0, last=True)
    for _ in range(3):
        script.nop()
    script.nop(force=True)
    script.read_block(0)
    script.wait_idle()
    script.status(0)
    script.counts()


def nop_overflow(script, long_tile):
    """Stepping B: with four NOPs waiting behind a long tile, a fifth is dropped. Every NOP goes past the
    credits, since the earlier overflow cost the sender one."""
    script.note("NOP at queue overflow")
    script.wait_idle()
    script.compute(long_tile, REGION_A, block=4, last=True)
    for _ in range(4):
        script.nop(force=True)
    script.nop(force=True, dropped=True)
    script.wait_idle()
    script.status(OVERFLOW)
    script.counts()
    script.read_block(4)


def refused_offsets(script, rng):
    """Stepping B: unmapped reads and writes, some aliasing a register if an address bit were lost, have no effect."""
    columns = script.columns
    aliases = (0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30, 0x34, 0x38, 0x44, 0x4C, 0x84, 0x88, 0x8C, 0x90, 0x94,
               0xC8, 0xFC)
    script.note("unmapped offsets refused while tiles run")
    busy = random_tile(rng, columns, positions=128)
    script.fill_tile(busy, REGION_B)
    script.apb_write(ACT_BASE, 0x001500AB)
    script.apb_write(WT_BASE, 0x00110022)
    script.command(model.unknown_word(script.stepping))
    script.compute(busy, REGION_B, block=4, last=True)
    script.read_block(4)
    for address in aliases:
        script.refused(address, write=True, data=0 if address & 0x1C == CTRL else 0xFFFFFFFF)
        script.refused(address)
    script.wait_idle()
    script.note("unmapped offsets refused with a count and a flag held")
    for address in aliases:
        script.refused(address)
        script.refused(address, write=True, data=0 if address & 0x1C == CTRL else 0xFFFFFFFF)
    script.apb_read(ACT_BASE, 0x001500AB, 0x007F01FF)
    script.apb_read(WT_BASE, 0x00110022, 0x007F01FF)
    script.apb_read(CTRL, 1, 1)
    script.status(BAD_COMMAND)
    script.counts()
    script.apb_write(ACT_BASE, 0)
    script.apb_write(WT_BASE, 0)
    script.status(0)


RUNS = (workload, dense, window_off, back_to_back, accumulate, operands, commands, reset_core, reset_apb,
        reset_race, clock_ratio, picks)


def write_runs(folder, columns, seed, generator, stepping=0):
    global STEPPING
    STEPPING = model.check_stepping(stepping)
    os.makedirs(folder, exist_ok=True)
    for offset, run in enumerate(RUNS):
        script = run(columns, seed + 17 * offset + 1000 * columns)
        path, size = script.write(folder, generator)
        print("wrote %s (%d words, %d commands)" % (os.path.relpath(path), size, script.commands), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--columns", type=int, nargs="*", default=[3, 4, 5])
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--stepping", type=int, choices=model.STEPPINGS, default=0,
                        help="0 as released (tests/cases), 1 for stepping B (written into its bench patch)")
    args = parser.parse_args()
    generator = "model/gen_cases.py --seed %d" % args.seed
    if args.stepping:
        generator += " --stepping %d" % args.stepping

    # Write each column count in its own process, since the pick search takes about a minute
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(write_runs, os.path.join(args.out, "c%d" % columns), columns, args.seed, generator,
                            args.stepping)
                for columns in args.columns]
        for job in jobs:
            job.result()


if __name__ == "__main__":
    main()
