import hashlib
import re
from collections import defaultdict


def plain(name):
    """A name without the escapes of the layout database (u_es.bits\\[3\\] is u_es.bits[3])."""
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    """A new name as the layout database spells the names of synthesis."""
    return re.sub(r"([\[\]])", r"\\\1", name)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text):
    """Python source over the pin names for a Liberty function, NOT written as an xor with M."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = product()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {product()})"
        return left

    def product():
        left = unary()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif peek()[0] in ("name", "const") or peek() in (("op", "("), ("op", "!")):
                pass
            else:
                return left
            left = f"({left} & {unary()})"

    def unary():
        if peek() == ("op", "!"):
            take()
            value = f"(M ^ {unary()})"
        else:
            value = atom()
        while peek() == ("op", "'"):
            take()
            value = f"(M ^ {value})"
        return value

    def atom():
        kind, value = take()
        if kind == "name":
            return value
        if kind == "const":
            return "M" if value == "1" else "0"
        if value == "(":
            inner = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        raise ValueError(f"unexpected {value!r} in function {text!r}")

    source = either()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return source


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "physical"
        self.functions = {}
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.evaluate = {}
        self.table = {}


def read_liberty(path):
    """Kinds and functions of the standard cells: comb, tie, flop, latch, gate or physical."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    direction = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
        if match and cell is None:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
                direction = None
            elif re.match(r"(ff|latch)\s*\(", text):
                cell.kind = text.split("(")[0].strip()
            elif text.startswith("statetable"):
                cell.kind = "gate"
            elif pin is not None:
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and depth == pin_depth + 1:
                    direction = match.group(1)
                    (cell.outputs if direction == "output" else cell.inputs).append(pin)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and depth == pin_depth + 1:
                    cell.functions[pin] = match.group(1)
                if re.match(r"clock\s*:\s*true", text) and depth == pin_depth + 1:
                    cell.clock_pins.append(pin)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for cell in cells.values():
        if cell.kind != "physical":
            continue
        if cell.functions and all(cell.functions.get(out) in ("0", "1") for out in cell.outputs):
            cell.kind = "tie"
        elif cell.functions:
            cell.kind = "comb"
    for cell in cells.values():
        if cell.kind not in ("comb", "tie"):
            continue
        for out in cell.outputs:
            source = compile_function(cell.functions[out])
            cell.evaluate[out] = eval(f"lambda M, {''.join(pin + ', ' for pin in cell.inputs)}: {source}")
            # truth table over the inputs in their Liberty order, for structural hashing
            bits = 0
            for row in range(1 << len(cell.inputs)):
                values = [(row >> i) & 1 for i in range(len(cell.inputs))]
                bits |= (cell.evaluate[out](1, *values) & 1) << row
            cell.table[out] = (len(cell.inputs), bits)
    return cells


# netlists

class Netlist:
    """A flat netlist: instances with their master and pin nets, ports with their nets."""

    def __init__(self, label):
        self.label = label
        self.instances = {}
        self.ports = {}
        self.port_nets = {}

    def index(self, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.port_nets.get(port)
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                kind = directions.get((master, pin))
                if kind is None:
                    raise SystemExit(f"{self.label}: {master} has no pin {pin} ({name})")
                if kind == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def read_verilog(path, label, bus_pins):
    """Flat structural Verilog as written by synthesis; buses of macro pins are split into bits."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped_name, name, constant, number, symbol in TOKEN.findall(text + " "):
        if escaped_name:
            tokens.append(("id", escaped_name))
        elif name:
            tokens.append(("id", name))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    netlist = Netlist(label)
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise SystemExit(f"{label}: expected {expected!r}, found {token[1]!r}")
        return token

    def bits_of():
        kind, value = take()
        if kind == "id":
            if tokens[position][1] == "[":
                take("[")
                index = take()[1]
                take("]")
                return [f"{value}[{index}]"]
            if value in widths:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            return [value]
        if kind == "const":
            width, digits = value.split("'")
            bits = bin(int(digits[1:], {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
            return ["1'b" + b for b in bits.zfill(int(width))[-int(width):]]
        if value == "{":
            bits = []
            while True:
                bits += bits_of()
                if take()[1] == "}":
                    return bits
        raise SystemExit(f"{label}: unexpected {value!r} in a connection")

    take("module")
    while take()[1] != ";":
        pass
    while True:
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position][1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            names = []
            while True:
                names.append(take()[1])
                if take()[1] == ";":
                    break
            for name in names:
                if width:
                    widths[name] = width
                if word == "wire":
                    continue
                bits = [name] if not width else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                for bit in bits:
                    netlist.ports[bit] = word.upper()
                    netlist.port_nets[bit] = bit
            continue
        if word == "assign":
            raise SystemExit(f"{label}: assign statements are not read")
        master = word
        name = take()[1]
        take("(")
        pins = {}
        while tokens[position][1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            bits = bits_of() if tokens[position][1] != ")" else []
            take(")")
            if len(bits) == 1 and (master, pin) not in bus_pins:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if tokens[position][1] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances[name] = (master, pins)
    return netlist


def read_registers(path):
    """Instance of each register kept by synthesis, and the polarity of its Q."""
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5 and fields[1] == "kept":
            registers[fields[2]] = (fields[0], fields[4])
    return registers


def read_base(folder):
    """The layout database as dumped by base.tcl."""
    netlist = Netlist("layout")
    netlist.places = {}
    netlist.status = {}
    netlist.dont_touch = set()
    netlist.real_names = {}
    for line in open(f"{folder}/cells.tsv"):
        name, master, x0, y0, x1, y1, status, dont_touch = line.rstrip("\n").split("\t")
        key = plain(name)
        netlist.real_names[key] = name
        netlist.instances[key] = (master, {})
        netlist.places[key] = (float(x0), float(y0), float(x1), float(y1))
        netlist.status[key] = status
        if dont_touch == "1":
            netlist.dont_touch.add(key)
    for line in open(f"{folder}/pins.tsv"):
        name, pin, net, _ = line.rstrip("\n").split("\t")
        key = plain(name)
        if key in netlist.instances:
            netlist.instances[key][1][pin] = net
    netlist.port_places = {}
    for line in open(f"{folder}/ports.tsv"):
        port, net, direction, x, y = line.rstrip("\n").split("\t")
        netlist.ports[plain(port)] = direction
        netlist.port_nets[plain(port)] = net
        netlist.port_places[plain(port)] = (float(x), float(y))
    netlist.net_kinds = {}
    for line in open(f"{folder}/nets.tsv"):
        net, kind, _, _ = line.rstrip("\n").split("\t")
        netlist.net_kinds[net] = kind
    return netlist


def read_masters(folder):
    directions = {}
    signal_kinds = {}
    for line in open(f"{folder}/masters.tsv"):
        master, pin, direction, kind = line.rstrip("\n").split("\t")
        directions[(master, pin)] = direction
        signal_kinds[(master, pin)] = kind
    bus_pins = {(master, pin.split("[")[0]) for master, pin in directions if "[" in pin}
    return directions, signal_kinds, bus_pins


def leaf_vector(key, width):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(width // 8), "little")
