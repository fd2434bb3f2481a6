import re
from collections import defaultdict

from netlists import leaf_vector

SCAN_PINS = ("SCD", "SCE")
COPY = re.compile(r"^(.*)_copy\d+$")


class Model:
    """Functional signatures of every net of a netlist, with registers, clock gates, latches, SRAMs
    and ports as leaves, and structural hashes of the same cones."""

    def __init__(self, netlist, cells, signal_kinds, registers, width):
        self.netlist = netlist
        self.cells = cells
        self.signal_kinds = signal_kinds
        self.width = width
        self.mask = (1 << width) - 1
        self.registers = registers
        self.register_key = {}
        self.kind = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            self.kind[name] = cell.kind if cell else "macro"
            if self.kind[name] == "ff":
                self.register_key[name] = self.key_of_register(name)
        self.order = self.levelize()
        self.signature = {}
        self.structure = {}
        self.inverse = {}
        self.leaf = {}
        self.simulate()

    def key_of_register(self, name):
        if name in self.registers:
            return "reg:" + self.registers[name][0]
        match = COPY.match(name)
        if match and match.group(1) in self.registers:
            return "reg:" + self.registers[match.group(1)][0]
        raise SystemExit(f"{self.netlist.label}: flop {name} is in no register record")

    def is_clock_pin(self, master, pin):
        return self.signal_kinds.get((master, pin)) == "CLOCK"

    def levelize(self):
        netlist = self.netlist
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if self.kind[name] not in ("comb", "tie"):
                continue
            inputs = {pins[pin] for pin in self.cells[master].inputs if pin in pins}
            pending = [net for net in inputs if netlist.driver.get(net, ("", ""))[0] in self.combinational()]
            waiting[name] = len(pending)
            for net in pending:
                users[net].append(name)
            if not pending:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            for pin in self.cells[master].outputs:
                for user in users.get(pins.get(pin), ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(waiting):
            raise SystemExit(f"{netlist.label}: combinational loop through {len(waiting) - len(order)} cells")
        return order

    def combinational(self):
        if not hasattr(self, "_combinational"):
            self._combinational = {name for name, kind in self.kind.items() if kind in ("comb", "tie")}
        return self._combinational

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven:" + self.netlist.label + ":" + net, False
        name, pin = driver
        if name == "port":
            return "port:" + pin, False
        kind = self.kind[name]
        if kind == "ff":
            return self.register_key[name], pin.endswith("_N")
        if kind == "gate":
            return "gate:" + name, False
        return f"{kind}:{name}/{pin}", False

    def simulate(self):
        netlist = self.netlist
        for net, driver in netlist.driver.items():
            if driver[0] != "port" and self.kind[driver[0]] in ("comb", "tie"):
                continue
            self.define_leaf(net)
        for name in self.order:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            values = []
            structures = []
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    raise SystemExit(f"{netlist.label}: input {name}/{pin} is not connected")
                if net not in self.signature:
                    self.define_leaf(net)
                values.append(self.signature[net])
                structures.append(self.structure[net])
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                self.signature[net] = cell.evaluate[pin](self.mask, *values) & self.mask
                count, table = cell.table[pin]
                if count == 1 and table == 0b10:
                    self.structure[net] = structures[0]
                elif count == 1 and table == 0b01:
                    inner = structures[0]
                    if inner in self.inverse:
                        self.structure[net] = self.inverse[inner]
                    else:
                        outer = hash(("not", inner))
                        self.inverse[outer] = inner
                        self.structure[net] = outer
                else:
                    self.structure[net] = hash((count, table, tuple(structures)))

    def define_leaf(self, net):
        key, inverted = self.leaf_key(net)
        vector = leaf_vector(key, self.width)
        self.leaf[net] = (key, inverted)
        self.signature[net] = vector ^ self.mask if inverted else vector
        base = hash(("leaf", key))
        if inverted:
            outer = hash(("not", base))
            self.inverse[outer] = base
            base = outer
        self.structure[net] = base

    def endpoints(self):
        """Every pin that ends a cone, as {key: net}: data pins of flops, gates and SRAMs, and outputs."""
        netlist = self.netlist
        found = {}
        for name, (master, pins) in netlist.instances.items():
            kind = self.kind[name]
            if kind == "ff":
                owner = self.register_key[name]
                if COPY.match(name) and name not in self.registers:
                    owner += "#" + name
            elif kind in ("gate", "latch", "macro"):
                owner = f"{kind}:{name}"
            else:
                continue
            for pin, net in pins.items():
                if self.signal_kinds.get((master, pin)) == "CLOCK" or pin in SCAN_PINS and kind == "ff":
                    continue
                if netlist.driver.get(net) == (name, pin):
                    continue
                found[f"{pin}@{owner}"] = net
        for port, direction in netlist.ports.items():
            if direction == "OUTPUT" and port in netlist.port_nets:
                found[f"out@port:{port}"] = netlist.port_nets[port]
        return found

    def cone(self, net, limit=None):
        """Cells of the cone behind a net, in evaluation order, and its leaf nets."""
        netlist = self.netlist
        seen = set()
        cells = []
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port" or self.kind[driver[0]] not in ("comb", "tie"):
                leaves.add(current)
                continue
            name = driver[0]
            if name in cells:
                continue
            cells.append(name)
            if limit and len(cells) > limit:
                return None, None
            master, pins = netlist.instances[name]
            for pin in self.cells[master].inputs:
                stack.append(pins[pin])
        position = self.position()
        cells.sort(key=position.__getitem__)
        return cells, leaves

    def position(self):
        if not hasattr(self, "_position"):
            self._position = {name: index for index, name in enumerate(self.order)}
        return self._position

    def evaluate_cone(self, cells, leaf_values, mask):
        netlist = self.netlist
        values = dict(leaf_values)
        for name in cells:
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            inputs = [values[pins[pin]] for pin in cell.inputs]
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = cell.evaluate[pin](mask, *inputs) & mask
        return values

    def clock_source(self, net):
        """The gate, port or other driver that a clock net comes from through buffers and
        inverters, and whether it arrives inverted."""
        netlist = self.netlist
        inverted = False
        for _ in range(200):
            driver = netlist.driver.get(net)
            if driver is None:
                return ("undriven", net), inverted
            name, pin = driver
            if name == "port":
                return ("port", pin), inverted
            master, pins = netlist.instances[name]
            cell = self.cells.get(master)
            if cell and cell.kind == "comb" and len(cell.inputs) == 1:
                count, table = cell.table[pin]
                inverted ^= table == 0b01
                net = pins[cell.inputs[0]]
                continue
            return (self.kind[name], name), inverted
        raise SystemExit(f"{netlist.label}: clock path of {net} does not end")
