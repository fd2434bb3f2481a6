#!/usr/bin/env python3
"""Registers that hold through a multiplexer, grouped by the enable that loads them.

usage: enable_groups.py --netlist V --registers TSV --activity TCL --liberty LIB [--liberty LIB ...]
                        --power-liberty LIB [--scan-swap MAP] [--release-power FIGURES]
                        [--groups TSV] [--report TXT]
"""

import argparse
import collections
import itertools
import math
import re
import sys

UNITS = ["u_apb", "u_sched", "u_cbuf", "u_comb", "u_load", "u_xbar", "u_engine0", "u_engine1", "u_engine2",
         "u_engine3", "u_es", "u_slice_west", "u_slice_east", "banks", "others"]
WIDTH_BINS = [(1, 1, "1"), (2, 2, "2"), (3, 3, "3"), (4, 8, "4-8"), (9, 16, "9-16"), (17, 32, "17-32"),
              (33, math.inf, ">32")]
GATED_WIDTH = 4
GATE_FANOUT = 8
CONE_DEPTH = 3
CONE_VARIABLES = 14

# slew at the flops' clock pins and at the multiplexers' inputs for the power tables (ns)
CLOCK_SLEW = 0.067
DATA_SLEW = 0.1


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\" and not token.startswith(("/*", "//"))]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced '}}' at token {index}")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            fail(f"{path}: ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            # a simple attribute is one value, and some libraries leave out its semicolon
            if index + 2 >= count or tokens[index + 2] in "{}();:,":
                fail(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 4 if index + 3 < count and tokens[index + 3] == ";" else 3
            continue
        if following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(tokens[end].strip('"'))
                end += 1
            if end + 1 >= count:
                fail(f"{path}: group {token} has no end")
            if tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
            continue
        fail(f"{path}: cannot read '{token} {following}'")
    if len(stack) != 1:
        fail(f"{path}: ends inside group {stack[-1].kind} {stack[-1].arguments}")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: holds {len(libraries)} libraries")
    return libraries[0]


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\s)")


def compile_function(text, where):
    """Python source of a liberty function over masks v[...] within mask m."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f"{where}: cannot read function '{text}'")
        tokens.append(match.group(1).strip() or " ")
        position = match.end()
    # spaces between operands are an implicit and
    cleaned = []
    for token in tokens:
        if token == " ":
            continue
        if cleaned and (token[0].isalnum() or token in "(!_") and \
                (cleaned[-1][0].isalnum() or cleaned[-1] in ")'_"):
            cleaned.append("&")
        cleaned.append(token)
    names = set()
    cursor = [0]

    def peek():
        return cleaned[cursor[0]] if cursor[0] < len(cleaned) else None

    def take():
        cursor[0] += 1
        return cleaned[cursor[0] - 1]

    def primary():
        token = take() if peek() is not None else fail(f"{where}: function '{text}' ends early")
        if token == "!":
            value = f"(m ^ {primary()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced function '{text}'")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "m"
        elif token[0].isalpha() or token[0] == "_":
            names.add(token)
            value = f"v[{token!r}]"
        else:
            fail(f"{where}: unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    source = disjunction()
    if peek() is not None:
        fail(f"{where}: cannot read function '{text}' past '{peek()}'")
    return eval(f"lambda v, m: {source}"), names


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.next_state = None
        self.clocked_on = None
        self.state_outputs = set()
        self.true_outputs = set()
        self.gate_clock = None
        self.gate_output = None
        self.latch = False
        self.group = None

    @property
    def combinational(self):
        return self.next_state is None and self.gate_clock is None and not self.latch and \
            bool(self.functions) and not self.state_outputs

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_cells(path, wanted):
    library = parse_liberty(path)
    cells = {}
    for group in library.find("cell"):
        name = group.arguments[0] if group.arguments else fail(f"{path}: cell without a name")
        if name not in wanted:
            continue
        cell = Cell(name)
        cell.group = group
        state_names = set()
        true_state = None
        for ff in group.find("ff"):
            state_names.update(ff.arguments)
            true_state = ff.arguments[0]
            cell.next_state = ff.attributes.get("next_state")
            cell.clocked_on = ff.attributes.get("clocked_on")
            if cell.next_state is None or cell.clocked_on is None:
                fail(f"{path}: flop cell {name} lacks next_state or clocked_on")
        for latch in group.find("latch"):
            cell.latch = True
            state_names.update(latch.arguments)
        if "clock_gating_integrated_cell" in group.attributes:
            cell.latch = False
        for pin in group.find("pin") + group.find("bus"):
            pin_name = pin.arguments[0]
            direction = pin.attributes.get("direction", "").strip('"')
            if direction == "internal":
                continue
            if direction not in ("input", "output", "inout"):
                fail(f"{path}: pin {name}/{pin_name} has direction '{direction}'")
            cell.directions[pin_name] = direction
            if "capacitance" in pin.attributes:
                cell.capacitance[pin_name] = float(pin.attributes["capacitance"])
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = pin_name
            if pin.attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = pin_name
            function = pin.attributes.get("function")
            if direction == "output" and function:
                if set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)) & state_names:
                    cell.state_outputs.add(pin_name)
                    if function.strip() == true_state:
                        cell.true_outputs.add(pin_name)
                else:
                    cell.functions[pin_name] = compile_function(function, f"{path}: {name}/{pin_name}")
        cells[name] = cell
    return cells, library


def table_value(table, first, second=None):
    """Linear interpolation in a one- or two-dimensional liberty table."""
    def axis(name):
        values = table.attributes.get(name)
        return [float(item) for item in values[0].split(",")] if values else None

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = max(0, min(len(index) - 2, sum(1 for item in index[1:-1] if item <= value)))
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)

    rows = [[float(item) for item in row.split(",")] for row in table.attributes["values"]]
    index_1 = axis("index_1")
    index_2 = axis("index_2")
    if len(rows) == 1 and index_2 is None and index_1 is not None and len(rows[0]) == len(index_1):
        low, high, fraction = bracket(index_1, first)
        return rows[0][low] + fraction * (rows[0][high] - rows[0][low])
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if index_1 is None or index_2 is None or second is None:
        fail(f"power table of {len(rows)} rows without both indices")
    low_1, high_1, fraction_1 = bracket(index_1, first)
    low_2, high_2, fraction_2 = bracket(index_2, second)

    def row_value(row):
        return rows[row][low_2] + fraction_2 * (rows[row][high_2] - rows[row][low_2])

    return row_value(low_1) + fraction_1 * (row_value(high_1) - row_value(low_1))


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    if sum(len(token) for token in tokens) < len(re.sub(r"\s", "", text)):
        stray = re.sub(r"\s", "", VERILOG_TOKEN.sub(" ", text))[:40]
        fail(f"{path}: cannot read '{stray}'")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        return token

    def peek():
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement (truncated?)")
        return tokens[position]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    if take() != "module":
        fail(f"{path}: does not begin with a module")
    module = name(take())
    while take() != ";":
        pass
    ports = {}
    buses = {}
    instances = {}
    ended = False
    while position < len(tokens):
        keyword = take()
        if keyword == "endmodule":
            ended = True
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                signal = name(take())
                if width:
                    buses[signal] = width
                if keyword != "wire":
                    ports[signal] = keyword
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"{path}: unexpected '{separator}' in the declaration of {signal}")
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read")
        instance = Instance(name(take()), keyword)
        if instance.name in instances:
            fail(f"{path}: instance {instance.name} appears twice")
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            bits = []
            depth = 0
            while True:
                token = take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token in ("{", "}", ","):
                    continue
                elif "'" in token:
                    fail(f"{path}: constant {token} on {instance.name}/{pin} is not read")
                else:
                    signal = name(token)
                    if peek() == "[":
                        take("[")
                        bit = take()
                        if peek() == ":":
                            fail(f"{path}: part select on {instance.name}/{pin}")
                        take("]")
                        bits.append(f"{signal}[{bit}]")
                    elif signal in buses:
                        msb, lsb = buses[signal]
                        step = -1 if msb >= lsb else 1
                        bits.extend(f"{signal}[{bit}]" for bit in range(msb, lsb + step, step))
                    else:
                        bits.append(signal)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            elif bits:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances[instance.name] = instance
    if not ended:
        fail(f"{path}: module {module} has no endmodule (truncated?)")
    if position != len(tokens):
        fail(f"{path}: text after endmodule")
    port_bits = {}
    for signal, direction in ports.items():
        if signal in buses:
            msb, lsb = buses[signal]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                port_bits[f"{signal}[{bit}]"] = direction
        else:
            port_bits[signal] = direction
    return module, port_bits, instances


# activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[key] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: figures '{match.group(2)} {match.group(3)}' are not numbers")
    if not activity:
        fail(f"{path}: holds no activity")
    return activity


def read_registers(path):
    records = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, not 6")
        source, fate, instance, pin, polarity = fields[:5]
        if fate == "removed":
            continue
        if fate != "kept" or polarity not in ("same", "inverted"):
            fail(f"{path}:{number}: fate '{fate}' or polarity '{polarity}' is not known")
        if instance in records:
            fail(f"{path}:{number}: instance {instance} is recorded twice")
        records[instance] = (source, polarity)
    if not records:
        fail(f"{path}: records no register")
    return records


# analysis

class Design:
    def __init__(self, cells, ports, instances):
        self.cells = cells
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, direction in ports.items():
            if direction == "input":
                self.driver[net] = (None, net)
            elif direction == "output":
                self.loads[net].append((None, net))
        for instance in instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                fail(f"no liberty model for cell {instance.cell} of {instance.name}")
            for pin, net in instance.pins.items():
                direction = cell.directions.get(pin.split("[")[0]) or cell.directions.get(pin)
                if direction is None:
                    fail(f"{instance.name}: cell {cell.name} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver_name(net)} and {instance.name}/{pin}")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                else:
                    fail(f"{instance.name}/{pin} is bidirectional")
        self.kind = {}
        for cell in cells.values():
            self.kind[cell.name] = self.classify(cell)

    def driver_name(self, net):
        instance, pin = self.driver[net]
        return pin if instance is None else f"{instance.name}/{pin}"

    @staticmethod
    def classify(cell):
        if not cell.combinational:
            return "sequential"
        if len(cell.functions) != 1:
            return "logic"
        function, names = next(iter(cell.functions.values()))
        if len(names) == 1:
            mask = 0b10
            value = function({next(iter(names)): mask}, 0b11)
            if value == mask:
                return "buffer"
            if value == 0b01:
                return "inverter"
        if not names:
            return "tie"
        return "logic"

    def combinational_driver(self, net):
        """Instance and output pin of the combinational cell driving net, else None."""
        if net not in self.driver:
            fail(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if instance is None or not self.cells[instance.cell].combinational:
            return None
        return instance

    def root(self, net):
        """The net behind any buffers and inverters, and whether they invert it."""
        inverted = False
        seen = set()
        while True:
            instance = self.combinational_driver(net)
            if instance is None or self.kind[instance.cell] not in ("buffer", "inverter"):
                return net, inverted
            if net in seen:
                fail(f"loop of buffers and inverters through {net}")
            seen.add(net)
            inverted ^= self.kind[instance.cell] == "inverter"
            cell = self.cells[instance.cell]
            net = instance.pins[cell.inputs()[0]]

    def clock_root(self, net):
        """Clock port of a flop's clock net, and the gate or port that drives its branch."""
        branch = None
        while True:
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            instance, pin = self.driver[net]
            if instance is None:
                return net, branch or net
            cell = self.cells[instance.cell]
            if cell.gate_clock and pin == cell.gate_output:
                branch = branch or instance.name
                net = instance.pins[cell.gate_clock]
            elif self.kind[cell.name] in ("buffer", "inverter"):
                net = instance.pins[cell.inputs()[0]]
            else:
                fail(f"clock net {net} is driven by {instance.name} ({cell.name}), not a buffer or clock gate")


def feedback_cone(design, data_net, own_net):
    """Cells on the paths from a flop's output to its data input of at most CONE_DEPTH cells."""
    def paths(net, budget):
        if net == own_net:
            return set()
        if budget == 0:
            return None
        instance = design.combinational_driver(net)
        if instance is None:
            return None
        cell = design.cells[instance.cell]
        found = None
        for pin in cell.inputs():
            below = paths(instance.pins[pin], budget - 1)
            if below is not None:
                found = (found or set()) | below
        if found is not None:
            found.add(instance.name)
        return found

    return paths(data_net, CONE_DEPTH)


def analyse_cone(design, flop, data_net, own_net, cone, widened=False):
    """Class of the feedback, and for a hold multiplexer its load condition over root nets."""
    cone_outputs = {}
    for name in cone:
        instance = design.instances[name]
        cell = design.cells[instance.cell]
        for pin in cell.functions:
            cone_outputs[instance.pins[pin]] = (instance, pin)
    leaves = {}
    for name in cone:
        instance = design.instances[name]
        for pin in design.cells[instance.cell].inputs():
            net = instance.pins[pin]
            if net != own_net and net not in cone_outputs:
                leaves[net] = design.root(net)
    variables = sorted({root for root, _ in leaves.values()} - {own_net})
    if len(variables) > CONE_VARIABLES:
        if widened:
            return "wide", None
        fail(f"{flop.name}: the multiplexer before it reads {len(variables)} nets")
    size = 1 << len(variables)
    mask = (1 << size) - 1
    patterns = {}
    for position, variable in enumerate(variables):
        block = 1 << position
        pattern = 0
        for row in range(size):
            if row & block:
                pattern |= 1 << row
        patterns[variable] = pattern

    def evaluate(own_value):
        values = {own_net: own_value}
        for net, (root, inverted) in leaves.items():
            value = own_value if root == own_net else patterns[root]
            values[net] = value ^ mask if inverted else value

        def net_value(net):
            if net in values:
                return values[net]
            instance, pin = cone_outputs[net]
            cell = design.cells[instance.cell]
            function, names = cell.functions[pin]
            inputs = {}
            for name in names:
                if name not in instance.pins:
                    fail(f"{instance.name}: pin {name} of {cell.name} is not connected")
                inputs[name] = net_value(instance.pins[name])
            values[net] = function(inputs, mask)
            return values[net]

        return net_value(data_net)

    low = evaluate(0)
    high = evaluate(mask)
    hold = ~low & high & mask
    if low & ~high & mask:
        return "feedback", None
    if not hold:
        return "plain", None
    if hold == mask:
        fail(f"{flop.name}: its data input is its own output in every case, so it never loads")

    def held_for_all(region, kept):
        for index, variable in enumerate(variables):
            if index in kept:
                continue
            step = 1 << index
            pattern = patterns[variable]
            swapped = ((region & pattern) >> step) | ((region & ~pattern & mask) << step)
            region &= swapped
        return region

    # The enable is taken over the fewest nets that still leave some holding case, because an and-or
    # multiplexer also holds when its data happens to equal the flop, which no clock gate can use.
    for count in range(1, min(len(variables), 4) + 1):
        best = None
        for kept in itertools.combinations(range(len(variables)), count):
            region = held_for_all(hold, kept)
            if region and (best is None or bin(region).count("1") > bin(best[0]).count("1")):
                best = (region, kept)
        if best:
            break
    else:
        # every case that holds also needs the data, so the flop is its own group
        return "mixed", None
    region, kept = best
    table = 0
    for row in range(1 << len(kept)):
        full = sum(1 << index for position, index in enumerate(kept) if row >> position & 1)
        if not region >> full & 1:
            table |= 1 << row
    nets = [variables[index] for index in kept]
    if len(nets) == 1:
        return "hold", ((nets[0], table == 0b01),)
    return "hold", tuple((net, None) for net in nets) + (("table", table, len(nets)),)


def cone_leaves(design, cone, own_net):
    outputs = {design.instances[name].pins[pin] for name in cone
               for pin in design.cells[design.instances[name].cell].functions}
    leaves = set()
    for name in cone:
        instance = design.instances[name]
        for pin in design.cells[instance.cell].inputs():
            net = instance.pins[pin]
            if net != own_net and net not in outputs:
                leaves.add(net)
    return leaves


def widen_cone(design, cone, own_net, shared):
    """The cone with the logic behind each leaf that no other flop reads, one cell deep, so that an
    enable merged with this flop's data just before the multiplexer is seen apart from it."""
    wider = set(cone)
    for net in cone_leaves(design, cone, own_net):
        root, _ = design.root(net)
        if root == own_net or shared.get(root, 0) > 1:
            continue
        while True:
            instance = design.combinational_driver(net)
            if instance is None:
                break
            wider.add(instance.name)
            if design.kind[instance.cell] not in ("buffer", "inverter"):
                break
            net = instance.pins[design.cells[instance.cell].inputs()[0]]
    return wider


def exclusive_cells(design, cone, data_net, flop):
    """Cone cells that drive nothing but the cone and the flop, which go away with the multiplexer."""
    inside = set(cone)
    removed = []
    for name in cone:
        instance = design.instances[name]
        cell = design.cells[instance.cell]
        alone = True
        for pin in cell.functions:
            for load, _ in design.loads[instance.pins[pin]]:
                if load is None or (load.name not in inside and load is not flop):
                    alone = False
        if alone:
            removed.append(instance)
    return removed


def logic_depths(design, nets):
    """Logic levels from registers or ports to each net, and the input ports in its combinational fan-in."""
    depth = {}
    port_inputs = {}
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in depth:
                continue
            instance = design.combinational_driver(net)
            if instance is None:
                driver, pin = design.driver[net]
                depth[net] = 0
                port_inputs[net] = frozenset([net]) if driver is None else frozenset()
                continue
            cell = design.cells[instance.cell]
            inputs = [instance.pins[pin] for pin in cell.inputs()]
            if not expanded:
                stack.append((net, True))
                for item in inputs:
                    if item not in depth:
                        stack.append((item, False))
                continue
            missing = [item for item in inputs if item not in depth]
            if missing:
                fail(f"combinational loop through {net} and {missing[0]}")
            step = 0 if design.kind[cell.name] in ("buffer", "inverter") else 1
            depth[net] = max((depth[item] for item in inputs), default=0) + step
            port_inputs[net] = frozenset().union(*(port_inputs[item] for item in inputs))
    return depth, port_inputs


def register_kind(source):
    """Register name without its bit index, and with engine, bank and slot numbers as N."""
    base = re.sub(r"\[\d+\]$", "", source)
    return re.sub(r"(u_engine|u_bank)\d+", r"\1N", base)


def unit_of(source):
    first = source.split("/")[0]
    if re.fullmatch(r"u_bank\d+", first):
        return "banks"
    return first if first in UNITS else "others"


def width_bin(width):
    for low, high, label in WIDTH_BINS:
        if low <= width <= high:
            return label
    fail(f"group width {width}")


def activity_of(activity, design, net, depth=0):
    """Static probability of a net and how it was found: from its driver's pin, else from a pin that it
    feeds through buffers and inverters, else from its driver's inputs taken as independent, since layout
    may have restructured the logic around it."""
    instance, pin = design.driver[net]
    key = pin if instance is None else f"{instance.name}.{pin}"
    if key in activity:
        return activity[key][1], "driver"
    tried = [key]
    queue = [(net, False)]
    seen = {net}
    while queue:
        current, inverted = queue.pop(0)
        for reader, reader_pin in design.loads[current]:
            if reader is None:
                continue
            key = f"{reader.name}.{reader_pin}"
            if key in activity:
                high = activity[key][1]
                return (1 - high if inverted else high), "reader"
            tried.append(key)
            kind = design.kind[reader.cell]
            if kind in ("buffer", "inverter"):
                cell = design.cells[reader.cell]
                for output in cell.functions:
                    following = reader.pins[output]
                    if following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ (kind == "inverter")))
    if instance is not None and design.cells[instance.cell].combinational and depth < 2:
        function, names = design.cells[instance.cell].functions[pin]
        names = sorted(names)
        inputs = [activity_of(activity, design, instance.pins[name], depth + 1)[0] for name in names]
        size = 1 << len(names)
        mask = (1 << size) - 1
        values = {name: sum(1 << row for row in range(size) if row >> index & 1) for index, name in enumerate(names)}
        result = function(values, mask)
        high = sum(math.prod(inputs[index] if row >> index & 1 else 1 - inputs[index] for index in range(len(names)))
                   for row in range(size) if result >> row & 1)
        return high, "inputs"
    fail(f"the activity holds none of {', '.join(tried[:3])} for net {net}")


def main():
    parser = argparse.ArgumentParser(description="hold multiplexers and their enables")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--power-liberty", required=True)
    parser.add_argument("--scan-swap", default="", help="pairs CELL:SCAN_CELL, as placed")
    parser.add_argument("--release-power", default="",
                        help="total,clock,sequential,combinational in mW from sign-off")
    parser.add_argument("--groups")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    module, ports, instances = read_netlist(arguments.netlist)
    wanted = {instance.cell for instance in instances.values()}
    cells = {}
    for path in arguments.liberty:
        found, _ = read_cells(path, wanted)
        cells.update(found)
    design = Design(cells, ports, instances)
    records = read_registers(arguments.registers)
    activity = read_activity(arguments.activity)

    flops = [instance for instance in instances.values() if cells[instance.cell].next_state is not None]
    if not flops:
        fail(f"{arguments.netlist}: holds no flop")
    unrecorded = [flop.name for flop in flops if flop.name not in records]
    if unrecorded:
        fail(f"{len(unrecorded)} flops are not in the register record, such as {unrecorded[0]}")
    stale = set(records) - {flop.name for flop in flops}
    if stale:
        fail(f"{len(stale)} kept registers of the record are not in the netlist, such as {min(stale)}")

    # each flop's multiplexer and enable
    clock_rates = {}
    for port in ("clk", "apb_pclk"):
        if port not in activity:
            fail(f"the activity has no clock {port}")
        clock_rates[port] = activity[port][0] / 2
    entries = []
    classes = collections.Counter()
    for flop in flops:
        cell = cells[flop.cell]
        data_pin = cell.next_state.strip()
        output_pins = sorted(cell.true_outputs)
        if not re.fullmatch(r"[A-Za-z_]\w*", data_pin) or len(output_pins) != 1:
            fail(f"{flop.name}: cell {cell.name} is not a flop with one data pin and one true output")
        if cell.clocked_on.strip() not in flop.pins:
            fail(f"{flop.name}: clock pin {cell.clocked_on} is not connected")
        data_net = flop.pins.get(data_pin)
        own_net = flop.pins.get(output_pins[0])
        if data_net is None or own_net is None:
            fail(f"{flop.name}: data or output pin is not connected")
        domain, branch = design.clock_root(flop.pins[cell.clocked_on.strip()])
        if domain not in clock_rates:
            fail(f"{flop.name}: clocked from port {domain}, which is not a known clock")
        source, _ = records[flop.name]
        cone = feedback_cone(design, data_net, own_net)
        kind, enable = ("plain", None) if cone is None else analyse_cone(design, flop, data_net, own_net, cone)
        if cone is not None and not cone:
            fail(f"{flop.name}: its data input is tied to its own output")
        entries.append({"flop": flop, "source": source, "unit": unit_of(source), "domain": domain,
                        "branch": branch, "kind": kind, "enable": enable, "cone": cone or set(),
                        "data": data_net, "own": own_net})

    # a second look at load conditions that read a net of this flop alone
    shared = collections.Counter()
    for entry in entries:
        if entry["kind"] in ("hold", "mixed"):
            for net in {design.root(net)[0] for net in cone_leaves(design, entry["cone"], entry["own"])}:
                shared[net] += 1
    widened = 0
    for entry in entries:
        enable = entry["enable"]
        if entry["kind"] == "mixed" or (entry["kind"] == "hold" and
                                        any(shared[net] <= 1 for net, _ in enable[:len(enable) - (len(enable) > 1)])):
            wider = widen_cone(design, entry["cone"], entry["own"], shared)
            if wider == entry["cone"]:
                continue
            kind, enable = analyse_cone(design, entry["flop"], entry["data"], entry["own"], wider, True)
            if kind == "hold":
                nets = [net for net, _ in enable[:len(enable) - (len(enable) > 1)]]
                if all(shared[net] > 1 for net in nets):
                    entry.update(kind=kind, enable=enable, cone=wider)
                    widened += 1
    for entry in entries:
        classes[entry["kind"]] += 1

    # enables and where they come from
    single = [entry for entry in entries if entry["kind"] == "hold" and len(entry["enable"]) == 1]
    composite = [entry for entry in entries if entry["kind"] == "hold" and len(entry["enable"]) != 1]
    mixed = [entry for entry in entries if entry["kind"] == "mixed"]
    enable_nets = sorted({entry["enable"][0][0] for entry in single} |
                         {net for entry in composite for net, _ in entry["enable"][:-1]})
    depths, port_inputs = logic_depths(design, enable_nets)
    found = collections.Counter()
    probability = {}
    for net in enable_nets:
        probability[net], how = activity_of(activity, design, net)
        found[how] += 1
    clock_pins = {}
    for entry in entries:
        key = f"{entry['flop'].name}.{cells[entry['flop'].cell].clocked_on.strip()}"
        if key not in activity:
            fail(f"the activity has no clock pin {key}")
        clock_pins[entry["flop"].name] = activity[key][0]

    # groups: one clock branch, one unit, one enable
    groups = collections.defaultdict(list)
    for entry in single + composite + mixed:
        enable = entry["enable"]
        if enable is None:
            key = (entry["branch"], entry["unit"], "data@" + entry["flop"].name)
            load = None
        elif len(enable) == 1:
            net, inverted = enable[0]
            key = (entry["branch"], entry["unit"], ("!" if inverted else "") + net)
            load = 1 - probability[net] if inverted else probability[net]
        else:
            nets = [net for net, _ in enable[:-1]]
            key = (entry["branch"], entry["unit"], "f(" + ",".join(nets) + f")#{enable[-1][1]:x}")
            # several nets, taken as independent
            table = enable[-1][1]
            load = 0.0
            for row in range(1 << len(nets)):
                if table >> row & 1:
                    load += math.prod(probability[net] if row >> index & 1 else 1 - probability[net]
                                      for index, net in enumerate(nets))
        entry["load"] = load
        groups[key].append(entry)
    spans = collections.defaultdict(set)
    for branch, unit, enable in groups:
        spans[(branch, enable)].add(unit)

    say(f"netlist {arguments.netlist}: module {module}, {len(instances)} cells, {len(flops)} flops")
    say(f"flops behind a hold multiplexer: {len(single)} loaded by one net, {len(composite)} by a condition of "
        f"two to four nets, {len(mixed)} whose holding also depends on their data within the multiplexer")
    say(f"load conditions found by widening the multiplexer past a net that only its flop reads: {widened}")
    say(f"other flops: {classes['feedback']} with feedback that inverts (counters), {classes['plain']} without "
        f"feedback within {CONE_DEPTH} cells")
    say(f"enable nets: {len(enable_nets)}, read at their driver ({found['driver']}), at a pin they feed "
        f"({found['reader']}) or from their driver's inputs ({found['inputs']}) where layout replaced the driver; "
        f"{sum(1 for units in spans.values() if len(units) > 1)} enables load flops of more than one unit")
    say()

    def table(title, rows, header):
        say(title)
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        say("  ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))))
        for row in rows:
            say("  ".join(str(row[column]).rjust(widths[column]) if column else str(row[column]).ljust(widths[column])
                          for column in range(len(header))))
        say()

    def summary_rows(key_of, labels):
        rows = []
        for label in labels:
            members = [entry for entry in entries if key_of(entry) == label]
            if not members:
                continue
            held = [entry for entry in members if entry["kind"] in ("hold", "mixed")]
            mine = {key: group for key, group in groups.items() if key_of(group[0]) == label}
            histogram = collections.Counter(width_bin(len(group)) for group in mine.values())
            wide = [entry for group in mine.values() if len(group) >= GATED_WIDTH for entry in group]
            fraction = f"{sum(entry['load'] for entry in wide) / len(wide):.4f}" if wide else "--"
            rows.append([label, len(members), len(held), len({key[2] for key in mine}), len(mine)] +
                        [histogram.get(bin_label, 0) for _, _, bin_label in WIDTH_BINS] + [len(wide), fraction])
        return rows

    header = ["unit", "flops", "held", "enables", "groups"] + [label for _, _, label in WIDTH_BINS] + \
             ["flops>=4", "load"]
    table("by unit (groups are split by unit and clock branch; load is weighted by flops, groups of 4 or more)",
          summary_rows(lambda entry: entry["unit"], UNITS), header)
    header[0] = "clock"
    table("by clock domain", summary_rows(lambda entry: entry["domain"], sorted(clock_rates)), header)
    total_rows = summary_rows(lambda entry: "all", ["all"])
    header[0] = "total"
    table("whole block", total_rows, header)

    # kinds of wide group by register name
    kinds = collections.defaultdict(list)
    for key, group in groups.items():
        names = collections.Counter(register_kind(entry["source"]) for entry in group)
        kinds[(len(group) >= GATED_WIDTH, names.most_common(1)[0][0])].append(group)
    rows = []
    for (wide, name), members in sorted(kinds.items(), key=lambda item: -sum(len(group) for group in item[1])):
        if not wide:
            continue
        flops_in = sum(len(group) for group in members)
        widths = sorted({len(group) for group in members})
        loads = sum(entry["load"] for group in members for entry in group) / flops_in
        rows.append([name, len(members), flops_in, "/".join(str(width) for width in widths[:4]) +
                     ("/..." if len(widths) > 4 else ""), f"{loads:.4f}"])
    table("groups of 4 or more by register (name of most of each group's flops)", rows,
          ["register", "groups", "flops", "widths", "load"])
    narrow = collections.Counter()
    for (wide, name), members in kinds.items():
        if not wide:
            narrow[name] += sum(len(group) for group in members)
    table("flops in groups of 1 to 3, by register", [[name, count] for name, count in narrow.most_common(12)],
          ["register", "flops"])

    # where the enables of wide groups come from
    origin = collections.Counter()
    origin_flops = collections.Counter()
    port_fed = collections.Counter()
    for (branch, unit, enable), group in groups.items():
        if len(group) < GATED_WIDTH:
            continue
        nets = [net for net, _ in group[0]["enable"][:1]] if len(group[0]["enable"]) == 1 else \
            [net for net, _ in group[0]["enable"][:-1]]
        level = max(depths[net] for net in nets)
        fed = set().union(*(port_inputs[net] for net in nets))
        label = "register" if level == 0 and not fed else \
            "input port" if level == 0 else \
            "1-2 levels" if level <= 2 else "3-4 levels" if level <= 4 else "5 or more levels"
        origin[label] += 1
        origin_flops[label] += len(group)
        for port in fed:
            port_fed[re.sub(r"\[\d+\]$", "", port)] += len(group)
    table("enables of groups of 4 or more: logic levels from a register or port, buffers and inverters not counted",
          [[label, origin[label], origin_flops[label]] for label in
           ("register", "input port", "1-2 levels", "3-4 levels", "5 or more levels") if origin[label]],
          ["origin", "groups", "flops"])
    table("input ports in the combinational fan-in of those enables", sorted(
        ([port, count] for port, count in port_fed.items()), key=lambda row: -row[1]), ["port", "flops"])

    # release 1.1 estimate
    estimate(arguments, design, cells, entries, groups, clock_rates, clock_pins, activity, say)

    if arguments.groups:
        with open(arguments.groups, "w") as out:
            out.write("clock_branch\tunit\tenable\twidth\tload\tregister\n")
            text = lambda value: "-" if value is None else f"{value:.6f}"
            for (branch, unit, enable), group in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
                names = collections.Counter(register_kind(entry["source"]) for entry in group)
                out.write(f"{branch}\t{unit}\t{enable}\t{len(group)}\t{text(group[0]['load'])}\t"
                          f"{names.most_common(1)[0][0]}\n")
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write("\n".join(lines) + "\n")


def estimate(arguments, design, cells, entries, groups, clock_rates, clock_pins, activity, say):
    swap = dict(pair.split(":") for pair in arguments.scan_swap.split())
    used = {swap.get(entry["flop"].cell, entry["flop"].cell) for entry in entries}
    removed_cells = {}
    removed_flop = {}
    for group in groups.values():
        if len(group) < GATED_WIDTH:
            continue
        for entry in group:
            for instance in exclusive_cells(design, entry["cone"], entry["data"], entry["flop"]):
                removed_cells[instance.name] = instance
                removed_flop[instance.name] = entry["flop"]
    used |= {instance.cell for instance in removed_cells.values()}
    gate_cells = [cell for cell in cells.values() if cell.gate_clock and cell.name in {i.cell for i in design.instances.values()}]
    if not gate_cells:
        fail("the netlist has no clock gate cell to take as the register gate")
    gate_name = gate_cells[0].name
    used.add(gate_name)
    power_cells, library = read_cells(arguments.power_liberty, used)
    missing = used - set(power_cells)
    if missing:
        fail(f"{arguments.power_liberty} has no model of {', '.join(sorted(missing))}")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    if not voltage > 0:
        fail(f"{arguments.power_liberty}: no nom_voltage")
    units = library.attributes.get("capacitive_load_unit")
    if not units or units[1].strip('"') != "pf":
        fail(f"{arguments.power_liberty}: capacitance is not in pF")

    def pin_group(cell, pin):
        for group in power_cells[cell].group.find("pin"):
            if group.arguments[0] == pin:
                return group
        fail(f"{cell} has no pin {pin} in {arguments.power_liberty}")

    def clock_energy(cell, pin, condition=None):
        """Internal energy of one rising and one falling clock edge (pJ), averaged over the when conditions."""
        energies = []
        for power in pin_group(cell, pin).find("internal_power"):
            when = power.attributes.get("when", "")
            if condition and not condition(when):
                continue
            total = 0.0
            for edge in ("rise_power", "fall_power"):
                tables = power.find(edge)
                total += table_value(tables[0], CLOCK_SLEW) if tables else 0.0
            energies.append(total)
        if not energies:
            fail(f"{cell}/{pin} has no internal power")
        return sum(energies) / len(energies)

    def output_energy(cell, pin, load):
        """Internal energy of one output transition (pJ), the mean over related pins and both edges."""
        energies = []
        for power in pin_group(cell, pin).find("internal_power"):
            for edge in ("rise_power", "fall_power"):
                for table in power.find(edge):
                    energies.append(table_value(table, DATA_SLEW, load))
        if not energies:
            fail(f"{cell}/{pin} has no internal power")
        return sum(energies) / len(energies)

    functional = lambda when: not re.search(r"(?<!!)\bSCE\b", when.replace(" ", "")) or "!SCE" in when
    flop_energy = {}
    flop_capacitance = {}
    for entry in entries:
        cell = swap.get(entry["flop"].cell, entry["flop"].cell)
        if cell not in flop_energy:
            clock_pin = power_cells[cell].clocked_on.strip()
            flop_energy[cell] = clock_energy(cell, clock_pin, functional)
            flop_capacitance[cell] = power_cells[cell].capacitance[clock_pin]
    gate_cell = power_cells[gate_name]
    gate_energy = clock_energy(gate_name, gate_cell.gate_clock)
    gate_capacitance = gate_cell.capacitance[gate_cell.gate_clock]

    # clock pins of every flop, as released
    released_internal = sum(clock_pins[entry["flop"].name] / 2 * flop_energy[swap.get(entry["flop"].cell,
                            entry["flop"].cell)] for entry in entries) * 1e-9
    saved_internal = saved_pins = gate_power = 0.0
    gated_flops = gates = 0
    for group in groups.values():
        if len(group) < GATED_WIDTH:
            continue
        parts = math.ceil(len(group) / GATE_FANOUT)
        gates += parts
        branch_toggles = max(clock_pins[entry["flop"].name] for entry in group)
        gate_power += parts * (branch_toggles / 2 * gate_energy + 0.5 * gate_capacitance * voltage ** 2 *
                               branch_toggles) * 1e-9
        for entry in group:
            gated_flops += 1
            cell = swap.get(entry["flop"].cell, entry["flop"].cell)
            before = clock_pins[entry["flop"].name]
            after = min(before, 2 * entry["load"] * clock_rates[entry["domain"]])
            saved_internal += (before - after) / 2 * flop_energy[cell] * 1e-9
            saved_pins += 0.5 * flop_capacitance[cell] * voltage ** 2 * (before - after) * 1e-9
    saved_multiplexers = 0.0
    stand_ins = 0
    for instance in removed_cells.values():
        cell = cells[instance.cell]
        for pin in cell.functions:
            net = instance.pins[pin]
            keys = [f"{instance.name}.{pin}"] + [f"{reader.name}.{reader_pin}" for reader, reader_pin in design.loads[net]
                                                 if reader is not None]
            key = next((key for key in keys if key in activity), None)
            if key is None:
                # layout restructured this cell, so the flop's data pin stands in for its output
                key = f"{removed_flop[instance.name].name}.D"
                stand_ins += 1
                if key not in activity:
                    fail(f"the activity has none of {', '.join(keys[:3])} or {key} of a multiplexer cell")
            load = 0.0
            for reader, reader_pin in design.loads[net]:
                reader_cell = swap.get(reader.cell, reader.cell) if reader else None
                if reader_cell in power_cells:
                    load += power_cells[reader_cell].capacitance.get(reader_pin, 0.0)
                elif reader is not None:
                    load += cells[reader.cell].capacitance.get(reader_pin, 0.0)
            toggles = activity[key][0]
            saved_multiplexers += toggles * (output_energy(instance.cell, pin, load) +
                                             0.5 * load * voltage ** 2) * 1e-9
    removed_area = sum(float(power_cells[instance.cell].group.attributes.get("area", 0))
                       for instance in removed_cells.values())
    gate_area = float(gate_cell.group.attributes.get("area", 0))

    say(f"release 1.1 estimate, from the {arguments.power_liberty.split('/')[-1]} models at {voltage} V, "
        f"clock slew {CLOCK_SLEW} ns, data slew {DATA_SLEW} ns, pin loads without wire")
    say(f"  gated: {gated_flops} flops in groups of {GATED_WIDTH} or more, {gates} gates of {gate_name} "
        f"(at most {GATE_FANOUT} flops each), {len(removed_cells)} multiplexer cells removed "
        f"({stand_ins} of them replaced in layout and read at their flop's data pin)")
    say(f"  area: {removed_area / 1e6:.4f} mm2 of multiplexer cells removed, {gates * gate_area / 1e6:.4f} mm2 of "
        f"gates added, net {(gates * gate_area - removed_area) / 1e6:+.4f} mm2")
    say(f"  clock pin internal power of every flop as released: {released_internal:.2f} mW")
    say(f"  saved: flop clock pin internal {saved_internal:.2f} mW, flop clock pin load {saved_pins:.2f} mW, "
        f"multiplexer cells {saved_multiplexers:.2f} mW")
    say(f"  added: register gates {gate_power:.2f} mW")
    if arguments.release_power:
        figures = [float(item) for item in arguments.release_power.split(",")]
        if len(figures) != 4:
            fail("--release-power takes total,clock,sequential,combinational")
        total, clock, sequential, combinational = figures
        after = [total - saved_internal - saved_pins - saved_multiplexers + gate_power,
                 clock - saved_pins + gate_power, sequential - saved_internal, combinational - saved_multiplexers]
        table_rows = [("total", total, after[0]), ("clock", clock, after[1]), ("sequential", sequential, after[2]),
                      ("combinational", combinational, after[3])]
        say("  power group     release 1.0  release 1.1 (estimate)  change")
        for name, before, estimate_after in table_rows:
            say(f"  {name:<14}  {before:9.2f}  {estimate_after:22.2f}  {estimate_after - before:+7.2f}")
    say()


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"enable groups: {error}")
