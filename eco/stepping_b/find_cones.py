"""Stepping B netlist changes on the released 1.2 GHz netlist"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist_sim  # noqa: E402

OUTPUT_PINS = ("Y", "QN", "Q", "H", "L", "GCLK")


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


def inverse(words):
    return ~words & netlist_sim.ONES


arguments = argparse.ArgumentParser()
arguments.add_argument("netlist")
arguments.add_argument("changes")
arguments.add_argument("--lib", action="append", required=True)
options = arguments.parse_args()

# Simulate the released netlist from random register states and inputs
print(f"ECO cones: reading {options.netlist}")
cells = netlist_sim.read_liberty(options.lib)
netlist = netlist_sim.read_netlist(options.netlist)
simulation = netlist_sim.Simulation(netlist, cells)
generator = np.random.default_rng(2026)
sources = {}
state = {}
for instance, (master, pins) in netlist["instances"].items():
    cell = cells[master]
    if cell["kind"] not in ("register", "latch", "macro", "clock_gate"):
        continue
    value = netlist_sim.random_words(generator)
    state[re.sub(r"\$_.*", "", instance)] = value
    for pin in cell["outputs"]:
        if pin in pins:
            sources[pins[pin]] = inverse(value) if pin.startswith("QN") else netlist_sim.random_words(generator) \
                if cell["kind"] in ("macro", "clock_gate") else value
for port, direction in netlist["ports"].items():
    if direction == "input":
        sources[port] = netlist_sim.random_words(generator)
for net in simulation.undriven:
    sources[net] = netlist_sim.random_words(generator)
for port in ("scan_en", "test_mode"):
    sources[port] = np.zeros(netlist_sim.WORDS, np.uint64)
values = simulation.run(sources)
print(f"ECO cones: {len(values)} nets simulated on {64 * netlist_sim.WORDS} patterns")

drivers = {}
loads = {}
for instance, (master, pins) in netlist["instances"].items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (instance, pin)
        else:
            loads.setdefault(net, []).append((instance, pin))
signatures = {}
for net, words in values.items():
    signatures.setdefault(words.tobytes(), []).append(net)


def register(name):
    if name not in state:
        fail(f"no register {name}")
    return state[name]


def register_pin(name, pin):
    for instance, (master, pins) in netlist["instances"].items():
        if re.sub(r"\$_.*", "", instance) == name:
            return instance, pins[pin]
    fail(f"no register {name}")


# Find the nets that carry a function, the first one driven by logic
def nets_of(label, words, count=None):
    found = [net for net in signatures.get(words.tobytes(), []) if net in drivers or net in netlist["ports"]]
    if not found or (count is not None and len(found) != count):
        fail(f"{label}: {len(found)} nets carry it, {count if count is not None else 'some'} expected")
    print(f"ECO cones: {label} is on {', '.join(found)}")
    return found


def cell_of(net):
    instance, pin = drivers[net]
    return instance, netlist["instances"][instance][0], netlist["instances"][instance][1]


def pins_on(instance, net):
    return sorted(pin for pin, name in netlist["instances"][instance][1].items() if name == net
                  and pin not in OUTPUT_PINS)


# Command unit: the released decode
read_pointer = [register(f"cmd.read_pointer[{bit}]") for bit in range(2)]


def head(bit):
    entries = [register(f"cmd.entries[{index}][{bit}]") for index in range(4)]
    select = [inverse(read_pointer[1]) & inverse(read_pointer[0]), inverse(read_pointer[1]) & read_pointer[0],
              read_pointer[1] & inverse(read_pointer[0]), read_pointer[1] & read_pointer[0]]
    return (select[0] & entries[0]) | (select[1] & entries[1]) | (select[2] & entries[2]) | (select[3] & entries[3])


opcode_high = head(49)
opcode_low = head(48)
head_read = opcode_high & inverse(opcode_low)
head_compute = inverse(opcode_high) & opcode_low
waiting = register("cmd.waiting[0]") | register("cmd.waiting[1]") | register("cmd.waiting[2]")
free = inverse(register("cmd.running")) | register("compute.u_sched.compute_done") | register("drain.read_done")
results_pending = register("cmd.pending_tiles[0]") | register("cmd.pending_tiles[1]") | \
    (register("compute.u_sched.compute_done") & register("cmd.running_last"))
dispatch = waiting & free & inverse(head_read & results_pending)
bad_command = dispatch & inverse(head_compute) & inverse(head_read)

changes = []

# Hold a NOP like a READ
# The gate that gives the inverted dispatch ANDs the decoded READ with the pending results. A READ or a NOP is an
# opcode whose low bit is 0, so the inverted low bit takes the decoded READ's pin and opcode 00 waits as 10 does.
not_dispatch = [net for net in nets_of("inverted dispatch", inverse(dispatch))
                if not cell_of(net)[1].startswith("INV")]
if len(not_dispatch) != 1:
    fail(f"inverted dispatch: {len(not_dispatch)} gates drive it, 1 expected")
not_dispatch = not_dispatch[0]
gate = cell_of(not_dispatch)[0]
read_net = nets_of("READ at the head", head_read, 1)[0]
low_net = nets_of("opcode bit 48", opcode_low, 1)[0]
pending_net = nets_of("results pending", results_pending, 1)[0]
read_pins = pins_on(gate, read_net)
if len(read_pins) != 1 or not pins_on(gate, pending_net):
    fail(f"inverted dispatch: {gate} does not AND the READ at the head with the pending results")
changes.append(("add", "eco_read_or_nop", "INVx1_ASAP7_75t_R", "READ or NOP at the head"))
changes.append(("connect", "eco_read_or_nop", "A", low_net, ""))
changes.append(("connect", "eco_read_or_nop", "Y", "eco_read_or_nop_net", ""))
changes.append(("connect", gate, read_pins[0], "eco_read_or_nop_net",
                "hold opcode 00 until the results are written, as a READ"))

# Complete a NOP or an unknown command at the new dispatch
bad_net = nets_of("unknown command started", bad_command, 1)[0]
bad_gate = cell_of(bad_net)[0]
not_free_net = nets_of("inverted dispatch without the READ wait", inverse(waiting & free), 1)[0]
free_pins = pins_on(bad_gate, not_free_net)
if len(free_pins) != 1:
    fail(f"unknown command: {bad_gate} does not take the dispatch condition")
changes.append(("connect", bad_gate, free_pins[0], not_dispatch, "complete opcodes 00 and 11 when they start"))

# Flag only opcode 11
flag_instance, flag_d = register_pin("regs.flags[2]", "D")
flag_gate = cell_of(flag_d)[0]
flag_pins = pins_on(flag_gate, bad_net)
if not flag_pins:
    fail(f"bad_command flag: {flag_gate} does not take {bad_net}")
not_high_net = nets_of("inverted opcode bit 49", inverse(opcode_high), 1)[0]
changes.append(("add", "eco_opcode_high", "INVx1_ASAP7_75t_R", "opcode bit 49 at the head"))
changes.append(("connect", "eco_opcode_high", "A", not_high_net, ""))
changes.append(("connect", "eco_opcode_high", "Y", "eco_opcode_high_net", ""))
changes.append(("add", "eco_bad_command", "AND2x2_ASAP7_75t_R", "flag opcode 11 only"))
changes.append(("connect", "eco_bad_command", "A", bad_net, ""))
changes.append(("connect", "eco_bad_command", "B", "eco_opcode_high_net", ""))
changes.append(("connect", "eco_bad_command", "Y", "eco_bad_command_net", ""))
for pin in flag_pins:
    changes.append(("connect", flag_gate, pin, "eco_bad_command_net", "set STATUS.bad_command from opcode 11 only"))

# APB slave: the released start and refusal
address = [values[f"apb_paddr[{bit}]"] for bit in range(8)]
ready_seen = register("apb.ready_sync.sync_out")
settled = inverse(register("apb.acknowledge_sync.sync_out") ^ register("apb.request_toggle"))
access = values["apb_psel"] & values["apb_penable"] & inverse(register("apb.busy")) & inverse(register("apb.ready"))
access_net = nets_of("APB access while idle", access, 1)[0]
address_nets = [[net for net in nets_of(f"apb_paddr[{bit}]", address[bit]) if net not in netlist["ports"]][0]
                for bit in range(3, 8)]
not_ready_seen = register_pin("apb.ready_sync.sync_out", "QN")[1]

# Decode the unmapped offsets, 0x18 and up
changes.append(("add", "eco_unmapped_high", "OR3x1_ASAP7_75t_R", "offsets 0x20 and up"))
changes.append(("connect", "eco_unmapped_high", "A", address_nets[4], ""))
changes.append(("connect", "eco_unmapped_high", "B", address_nets[3], ""))
changes.append(("connect", "eco_unmapped_high", "C", address_nets[2], ""))
changes.append(("connect", "eco_unmapped_high", "Y", "eco_unmapped_high_net", ""))
changes.append(("add", "eco_unmapped", "AO21x1_ASAP7_75t_R", "offsets 0x18 and up"))
changes.append(("connect", "eco_unmapped", "A1", address_nets[1], ""))
changes.append(("connect", "eco_unmapped", "A2", address_nets[0], ""))
changes.append(("connect", "eco_unmapped", "B", "eco_unmapped_high_net", ""))
changes.append(("connect", "eco_unmapped", "Y", "eco_unmapped_net", ""))
changes.append(("add", "eco_mapped", "INVx1_ASAP7_75t_R", "offsets below 0x18"))
changes.append(("connect", "eco_mapped", "A", "eco_unmapped_net", ""))
changes.append(("connect", "eco_mapped", "Y", "eco_mapped_net", ""))

# Start only at a mapped offset
apb_reset = register("apb_reset_sync.hold_second")
start = access & ready_seen & settled & inverse(apb_reset)
start_candidates = [net for net in signatures.get(start.tobytes(), []) if net in drivers]
start_roots = [net for net in start_candidates if not cell_of(net)[1].startswith(("BUF", "INV"))]
if len(start_roots) != 1:
    fail(f"APB start: {len(start_roots)} gates give it, 1 expected")
start_net = start_roots[0]
print(f"ECO cones: APB start is on {start_net}")
changes.append(("add", "eco_start", "AND2x2_ASAP7_75t_R", "start a mapped access only"))
changes.append(("connect", "eco_start", "A", start_net, ""))
changes.append(("connect", "eco_start", "B", "eco_mapped_net", ""))
changes.append(("connect", "eco_start", "Y", "eco_start_net", ""))
for instance, pin in sorted(loads.get(start_net, [])):
    changes.append(("connect", instance, pin, "eco_start_net", "start a mapped access only"))

# Refuse an unmapped access as one while the core is in reset
# The ready and error flops take the inverted core-ready where they refuse. An unmapped idle access joins it there;
# the error flop also sees the finish of a passed access, which is never idle, so the access term keeps it exact.
changes.append(("add", "eco_refuse", "AO21x1_ASAP7_75t_R", "refuse while the core is in reset or unmapped"))
changes.append(("connect", "eco_refuse", "A1", "eco_unmapped_net", ""))
changes.append(("connect", "eco_refuse", "A2", access_net, ""))
changes.append(("connect", "eco_refuse", "B", not_ready_seen, ""))
changes.append(("connect", "eco_refuse", "Y", "eco_refuse_net", ""))
for flop in ("apb.ready", "apb.error"):
    gate = cell_of(register_pin(flop, "D")[1])[0]
    pins = pins_on(gate, not_ready_seen)
    if len(pins) != 1:
        fail(f"{flop}: {gate} takes the inverted core-ready on {len(pins)} pins, 1 expected")
    changes.append(("connect", gate, pins[0], "eco_refuse_net", "refuse an unmapped access"))

# Read the stepping in CONFIG
# The held address of the access is 0 only for CONFIG. The address flops give their complements, so bit 24 is
# the AND of all six.
held = [register_pin(f"apb.request_address[{bit}]", "QN")[1] for bit in range(6)]
tie, tie_pin = drivers.get("apb_prdata[24]", (None, None))
if tie is None or not netlist["instances"][tie][0].startswith("TIELO"):
    fail("apb_prdata[24] is not tied low")
changes.append(("remove", tie, netlist["instances"][tie][0], "apb_prdata[24] is now driven by the stepping decode"))
changes.append(("add", "eco_config_low", "AND5x1_ASAP7_75t_R", "held address bits 4:0 zero"))
for pin, net in zip("ABCDE", held[:5]):
    changes.append(("connect", "eco_config_low", pin, net, ""))
changes.append(("connect", "eco_config_low", "Y", "eco_config_low_net", ""))
changes.append(("add", "eco_config", "AND2x2_ASAP7_75t_R", "CONFIG access, stepping 1 in bit 24"))
changes.append(("connect", "eco_config", "A", "eco_config_low_net", ""))
changes.append(("connect", "eco_config", "B", held[5], ""))
changes.append(("connect", "eco_config", "Y", "eco_config_net", ""))
changes.append(("add", "eco_config_output", "BUFx2_ASAP7_75t_R", "output buffer, as on every other APB output"))
changes.append(("connect", "eco_config_output", "A", "eco_config_net", ""))
changes.append(("connect", "eco_config_output", "Y", "apb_prdata[24]", ""))

# Write the list
with open(options.changes, "w") as stream:
    for change in changes:
        stream.write(" ".join(change[:4] if change[0] == "connect" else change[:3]) + "\n")
added = sum(1 for change in changes if change[0] == "add")
removed = sum(1 for change in changes if change[0] == "remove")
moved = sum(1 for change in changes if change[0] == "connect" and not change[1].startswith("eco_"))
print(f"ECO cones: {added} cells added, {removed} removed, {moved} start pins reconnected")
print(f"ECO cones: wrote {options.changes}")
