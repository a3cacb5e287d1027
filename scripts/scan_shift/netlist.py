"""Reader for a flat gate-level Verilog netlist and the scan chains in it."""

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE_HEAD = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

# Cells that pass a scan bit on unchanged or inverted, by name pattern and pins
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w+|dlymetal\w+)_\d+$"), "A", "X", False),
    (re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$"), "A", "Y", True),
]


class NetlistError(Exception):
    pass


def normal_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def statements(text):
    """Splits the module text into statements at semicolons outside escaped names."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(current)
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        yield "".join(current)


def pin_connections(body):
    """Pairs of pin name and connection text from the port list of an instance."""
    pins = []
    index = 0
    length = len(body)
    while True:
        start = body.find(".", index)
        if start < 0:
            break
        match = re.match(r"\.\s*([A-Za-z_][\w$]*)\s*\(", body[start:])
        if not match:
            index = start + 1
            continue
        position = start + match.end()
        depth = 1
        value = []
        while position < length and depth > 0:
            character = body[position]
            if character == "\\":
                end = position
                while end < length and not body[end].isspace():
                    end += 1
                value.append(body[position:end] + " ")
                position = end
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            value.append(character)
            position += 1
        pins.append((match.group(1), "".join(value).strip()))
        index = position + 1
    return pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.loads = {}
        self.drivers = {}
        self.outputs = set()
        text = open(path).read()
        tops = re.findall(r"^\s*module\s+(" + IDENTIFIER + r")", text, re.M)
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(tops)}")
        self.top = tops[0]
        for statement in statements(text):
            self._statement(statement)
        if not self.cells:
            raise NetlistError(f"{path}: no cell instances")
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                net = self.root(net)
                if self.is_output_pin(cell, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _statement(self, statement):
        stripped = statement.strip()
        if not stripped:
            return
        first = stripped.split(None, 1)[0]
        if first == "module":
            return
        if first == "endmodule":
            return
        if first in KEYWORDS:
            if first == "output":
                for name in re.findall(IDENTIFIER, re.sub(r"\[[^\]]*\]", "", stripped[len(first):])):
                    self.outputs.add(name)
            return
        match = ASSIGN.match(stripped)
        if match:
            left = normal_net(match.group(1))
            right = normal_net(match.group(2))
            self._union(left, right)
            return
        match = INSTANCE_HEAD.match(stripped)
        if not match:
            raise NetlistError(f"{self.path}: statement not understood: {stripped[:120]}")
        cell, name = match.group(1), match.group(2)
        body = stripped[match.end():]
        connections = {}
        for pin, value in pin_connections(body):
            if value and not value.startswith("{"):
                connections[pin] = normal_net(value)
        self.cells[name] = cell
        self.pins[name] = connections

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def _union(self, left, right):
        left = self.root(left)
        right = self.root(right)
        if left != right:
            # The port name stays the root, so that ports can be found by name
            if re.match(r"^(scan_in|scan_out)\[", right):
                left, right = right, left
            self.aliases[right] = left

    @staticmethod
    def is_output_pin(cell, pin):
        if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "HI", "LO", "Q_N"):
            return True
        return pin.endswith("DOUT") or pin.startswith("dout")

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] or self.cells[name].startswith("sg13g2_sdf")

    def pass_cell(self, name):
        cell = self.cells[name]
        for pattern, input_pin, output_pin, inverts in PASS_CELLS:
            if pattern.match(cell):
                return input_pin, output_pin, inverts
        return None


def trace_chain(netlist, chain):
    """Follows scan_in[chain] through flop scan inputs to scan_out[chain].

    Returns the flops in order and whether the path inverts overall."""
    start = netlist.root(f"scan_in[{chain}]")
    # The gate that holds the output low outside test mode, behind any buffers at the port
    end = netlist.root(f"scan_out[{chain}]")
    while True:
        end_drivers = [name for name, pin in netlist.drivers.get(end, [])]
        if len(end_drivers) != 1:
            raise NetlistError(f"scan_out[{chain}] has {len(end_drivers)} drivers at net {end}")
        end_gate = end_drivers[0]
        passing = netlist.pass_cell(end_gate)
        if not passing or passing[2]:
            break
        end = netlist.root(netlist.pins[end_gate].get(passing[0], ""))

    flops = []
    seen = set()
    net = start
    inverted = False
    while True:
        reached = []
        frontier = [(net, inverted)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in netlist.loads.get(current, []):
                if name == end_gate:
                    reached.append(("end", name, parity))
                elif pin == "SCD" and netlist.is_scan_flop(name):
                    reached.append(("flop", name, parity))
                else:
                    passing = netlist.pass_cell(name)
                    if passing and pin == passing[0]:
                        output = netlist.pins[name].get(passing[1])
                        if output:
                            frontier.append((netlist.root(output), parity ^ passing[2]))
        flop_steps = [step for step in reached if step[0] == "flop"]
        end_steps = [step for step in reached if step[0] == "end"]
        if len(flop_steps) > 1:
            names = ", ".join(step[1] for step in flop_steps[:4])
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops into {names}")
        if flop_steps:
            _, name, parity = flop_steps[0]
            if name in seen:
                raise NetlistError(f"chain {chain} loops at {name}")
            seen.add(name)
            flops.append(name)
            inverted = parity
            output = netlist.pins[name].get("Q")
            if not output:
                raise NetlistError(f"chain {chain}: flop {name} has no Q connection")
            net = netlist.root(output)
            continue
        if end_steps:
            return flops, end_steps[0][2]
        raise NetlistError(f"chain {chain} stops after {len(flops)} flops at net {net}")


def read_stitch_report(path, chains):
    """Chain lengths from the stitch log, lines 'Chain N: M flops'."""
    lengths = {}
    for line in open(path):
        match = re.match(r"^Chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    missing = [chain for chain in range(chains) if chain not in lengths]
    if missing:
        raise NetlistError(f"{path}: no length for chains {missing}")
    return [lengths[chain] for chain in range(chains)]
