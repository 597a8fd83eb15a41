# Netlist reader and bit-parallel simulator

import gzip
import re
import sys

import numpy as np

WORDS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def fail(message):
    print(f"NETLIST FAIL: {message}")
    sys.exit(2)


# Read the cell functions of the libraries
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "kind": "logic"}
    if re.search(r"\n\s*(ff|ff_bank)\s*\(", body):
        cell["kind"] = "register"
    elif re.search(r"\n\s*latch\s*\(", body):
        cell["kind"] = "latch"
    elif "clock_gating_integrated_cell" in body:
        cell["kind"] = "clock_gate"
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        pin = match.group(1)
        segment = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", segment.split("\n    }")[0])
            cell["outputs"][pin] = function.group(1) if function else None
    if cell["kind"] == "logic" and (not cell["outputs"] or any(f is None for f in cell["outputs"].values())):
        cell["kind"] = "macro"
    return cell


# Turn a Liberty function into a Python expression over numpy words
def compile_function(function, inputs):
    text = function.strip()
    if text in ("0", "1"):
        return lambda values: np.zeros(WORDS, np.uint64) if text == "0" else np.full(WORDS, ONES)
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"values['{pin}']", expression)
    code = compile(expression, function, "eval")
    return lambda values: eval(code, {}, {"values": values})


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    assigns = []
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for port in re.split(r"\s*,\s*", declaration.group(5).strip()):
                port = port.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{port}[{bit}]"] = declaration.group(1)
                else:
                    ports[port] = declaration.group(1)
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(rf"assign\s+{name}\s*(\[\d+\])?\s*=\s*{name}\s*(\[\d+\])?$", statement)
            if not match:
                match = re.match(rf"assign\s+{name}\s*(\[\d+\])?\s*=\s*(1'b[01])$", statement)
            if not match:
                fail(f"cannot read '{statement[:80]}'")
            assigns.append((clean(match.group(1)) + (match.group(2) or ""),
                            clean(match.group(3)) + (match.group(4) or "" if match.lastindex >= 4 else "")))
            continue
        match = re.match(rf"([\w$]+)\s+{name}\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read '{statement[:80]}'")
        master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [clean(bit) for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = clean(value)
        instances[instance] = (master, pins)
    return {"name": module.group(1), "ports": ports, "instances": instances, "assigns": assigns}


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


# Simulate every net from the given source values
# Registers and latches are sources: their state is drawn by the caller, and QN carries its complement.
class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.functions = {}
        for instance, (master, pins) in netlist["instances"].items():
            if master not in cells:
                fail(f"no library cell {master} for {instance}")
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.drivers[net] = (instance, pin)
            if cell["kind"] in ("register", "latch", "macro", "clock_gate"):
                self.registers[instance] = master
        self.undriven = set()
        for instance, (master, pins) in netlist["instances"].items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin not in cell["outputs"] and net not in self.drivers and net not in netlist["ports"]:
                    if cell["kind"] == "logic" or pin == "D":
                        self.undriven.add(net)

    def run(self, sources):
        values = dict(sources)
        for port, direction in self.netlist["ports"].items():
            if direction == "input" and port not in values:
                fail(f"no value for input {port}")
        order = self.order()
        instances = self.netlist["instances"]
        for instance in order:
            master, pins = instances[instance]
            cell = self.cells[master]
            inputs = {pin: values[net] for pin, net in pins.items() if pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in pins:
                    key = (master, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(function, cell["inputs"])
                    values[pins[pin]] = self.functions[key](inputs) & ONES
        for target, source in self.netlist["assigns"]:
            if source.startswith("1'b"):
                values[target] = np.full(WORDS, ONES) if source.endswith("1") else np.zeros(WORDS, np.uint64)
            else:
                values[target] = values[source]
        return values

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        instances = self.netlist["instances"]
        logic = [name for name, (master, pins) in instances.items() if self.cells[master]["kind"] == "logic"]
        loads = {}
        pending = {}
        for name in logic:
            master, pins = instances[name]
            cell = self.cells[master]
            count = 0
            for pin, net in pins.items():
                if pin in cell["inputs"]:
                    driver = self.drivers.get(net)
                    if driver and self.cells[instances[driver[0]][0]]["kind"] == "logic":
                        loads.setdefault(driver[0], []).append(name)
                        count += 1
            pending[name] = count
        ready = [name for name in logic if pending[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load in loads.get(name, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(logic):
            fail(f"combinational loop: {len(logic) - len(order)} cells not ordered")
        self._order = order
        return order


def random_words(generator):
    return generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        generator.integers(0, 2, size=WORDS, dtype=np.uint64)
