"""Flat gate netlist reader."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")

# Cell classes by master name
BUFFER = re.compile(r"^(BUF|HB)\w*x\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)x\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self._read(open(path).read())
        self._index()

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if tokens.count("module") != 1:
            raise ValueError(f"{self.path}: expected one flat module, found {tokens.count('module')}")

        position = tokens.index("module")
        self.top = tokens[position + 1]
        position = tokens.index(";", position) + 1

        # Read one statement at a time
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            if token != ";":
                statement.append(token)
                continue
            if statement:
                self._statement(statement)
            statement = []

    def _statement(self, words):
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width, names = self._range(words[1:])
            for name in names:
                self.ports[name] = (keyword, width)
        elif keyword in ("wire", "tri", "supply0", "supply1"):
            pass
        elif keyword == "assign":
            equal = words.index("=")
            self.assigns.append((self._net(words[1:equal]), self._net(words[equal + 1:])))
        else:
            master, name = words[0], words[1]
            if words[2] != "(":
                raise ValueError(f"{self.path}: cannot read the statement at {master} {name}")
            self.instances[name] = Instance(master, name, self._pins(words[3:-1]))

    @staticmethod
    def _range(words):
        if words and words[0] in ("wire", "reg", "logic"):
            words = words[1:]
        width = 1
        if words and words[0] == "[":
            close = words.index("]")
            high, low = int(words[1]), int(words[3])
            width = abs(high - low) + 1
            words = words[close + 1:]
        return width, [word for word in words if word != ","]

    @staticmethod
    def _net(words):
        if not words:
            return None
        if words[0] == "{":
            return tuple(words)
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        if len(words) == 1:
            return words[0]
        return tuple(words)

    def _pins(self, words):
        pins = {}
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise ValueError(f"{self.path}: positional or odd connection near {words[position:position + 4]}")
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._net(words[position + 3:end])
            position = end + 1
        return pins

    def _index(self):
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if not isinstance(net, str):
                    continue
                if pin in output_pins(instance.master):
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.assigns:
            if isinstance(target, str) and isinstance(source, str):
                self.loads.setdefault(source, []).append((None, target))
                self.drivers.setdefault(target, []).append((None, source))

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]

    def clock_root(self, net, limit=64):
        """Port that clocks a net through buffers, inverters and clock gates, or None."""
        for _ in range(limit):
            if net in self.ports:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance is None:
                net = pin
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            else:
                return None
        return None


def output_pins(master):
    if SCAN_FLOP.match(master):
        return {"QN", "Q"}
    if BUFFER.match(master) or INVERTER.match(master):
        return {"Y"}
    if CLOCK_GATE.match(master):
        return {"GCLK"}
    if LATCH.match(master):
        return {"Q", "QN"}
    if master.startswith("DFF"):
        return {"Q", "QN"}
    if master.startswith("TIEHI"):
        return {"H"}
    if master.startswith("TIELO"):
        return {"L"}
    if master.startswith(("FA", "HA")):
        return {"CON", "SN"}
    if master.startswith("fake"):
        return {"rd_out"}
    return {"Y"}
