#!/usr/bin/env python3
"""Clock gates of a flat netlist and the flops behind each, as a module of references for the capture bench."""

import argparse
import re
import sys
from collections import defaultdict

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PIN = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire|supply0|supply1|tri)\b")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        bare = text[1:].strip()
        return bare if SIMPLE_NAME.match(bare) else "\\" + bare
    return re.sub(r"\s+", "", text)


def reference(instance):
    # an escaped name runs to the next white space, which must be written before the dot
    return "\\" + instance[1:] + " " if instance.startswith("\\") else instance


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in re.finditer(r"\\\S+|;|[^\\;]+", text):
        piece = token.group(0)
        if piece == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(piece)
    rest = "".join(current).strip()
    if rest:
        yield rest


def connections(body):
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise NetlistError("unbalanced pin connection: " + body[match.start():match.start() + 80])
        pins[match.group(1)] = body[match.end():index - 1]
        position = index
    if body.strip() and not pins:
        raise NetlistError("instance without named pins: " + body[:80])
    return pins


def read_models(paths):
    """Cell roles from the models: flops (clock pin), buffers, inverters and pin directions."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            outputs = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            inputs = set(re.findall(r"\binput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
            role = "other"
            clock = None
            edge = re.search(r"@\s*\(\s*posedge\s+(\w+)", body)
            if edge and edge.group(1) in inputs and "Q" in outputs:
                role, clock = "flop", edge.group(1)
            elif len(inputs) == 1 and len(outputs) == 1:
                source, sink = next(iter(inputs)), next(iter(outputs))
                expression = re.search(r"\bassign\s+" + sink + r"\s*=\s*([^;]+);", body)
                if expression:
                    value = re.sub(r"[\s()]", "", expression.group(1))
                    if value == source:
                        role = "buffer"
                    elif value == "~" + source:
                        role = "inverter"
            models[name] = {"role": role, "clock": clock, "inputs": inputs, "outputs": outputs}
    return models


def read_netlist(path, models, gate_cell):
    with open(path) as handle:
        text = handle.read()
    instances = []
    aliases = []
    modules = 0
    for statement in statements(text):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            modules += 1
            continue
        if DECLARATION.match(statement):
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement)
            if not match:
                raise NetlistError("assignment not understood: " + statement[:120])
            aliases.append((net_name(match.group(2)), net_name(match.group(1))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError("statement not understood: " + statement[:120])
        cell, name, body = match.groups()
        instances.append((cell, name.rstrip(), {pin: net_name(net) for pin, net in connections(body).items()}))
    if modules != 1:
        raise NetlistError(f"{modules} modules in the netlist, expected one flat module")
    unknown = sorted({cell for cell, _, _ in instances if cell not in models and cell != gate_cell})
    return instances, aliases, unknown


def trace(instances, aliases, models, gate_cell):
    """Each gate with its parent gate, and each flop clocked through buffers from a gate's GCLK."""
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        model = models.get(cell)
        if cell == gate_cell:
            if "CLK" in pins:
                loads[pins["CLK"]].append((index, "CLK"))
        elif model:
            for pin in model["inputs"]:
                if pin in pins:
                    loads[pins[pin]].append((index, pin))
    alias_loads = defaultdict(list)
    for source, sink in aliases:
        alias_loads[source].append(sink)

    gates = [index for index, (cell, _, _) in enumerate(instances) if cell == gate_cell]
    for index in gates:
        pins = instances[index][2]
        missing = {"CLK", "GATE", "SCE", "GCLK"} - set(pins)
        if missing:
            raise NetlistError(f"gate {instances[index][1]} lacks {' '.join(sorted(missing))}")
    gate_number = {index: number for number, index in enumerate(gates)}
    parent = [-1] * len(gates)
    flops = []
    inverted = 0
    for number, index in enumerate(gates):
        pending = [(instances[index][2]["GCLK"], False)]
        seen = set()
        while pending:
            net, inverting = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend((sink, inverting) for sink in alias_loads.get(net, []))
            for load, pin in loads.get(net, []):
                cell, name, pins = instances[load]
                model = models.get(cell)
                if cell == gate_cell:
                    parent[gate_number[load]] = number
                elif model["role"] in ("buffer", "inverter"):
                    output = next(iter(model["outputs"]))
                    if output in pins:
                        pending.append((pins[output], inverting ^ (model["role"] == "inverter")))
                elif model["role"] == "flop" and pin == model["clock"]:
                    if inverting:
                        inverted += 1
                    elif "D" in pins:
                        flops.append((number, name))
    return gates, parent, flops, inverted


def all_flops(instances, models):
    return [name for cell, name, pins in instances
            if models.get(cell, {}).get("role") == "flop" and "D" in pins]


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_map(path, bench, instances, gates, parent, flops, deposit_flops):
    scope = bench + ".dut."
    lines = ["module tdec_capture_map;", ""]
    lines.append(f"  localparam int GATES = {len(gates)};")
    lines.append(f"  localparam int FLOPS = {len(flops)};")
    lines.append(f"  localparam int DEPOSITS = {len(deposit_flops)};")
    lines.append("")
    lines.append("  logic enable [GATES];")
    lines.append("  logic d [FLOPS];")
    lines.append("  logic q [FLOPS];")
    lines.append("  logic pattern [DEPOSITS > 0 ? DEPOSITS : 1];")
    lines.append("  string gate_name [GATES];")
    lines.append("  int gate_parent [GATES];")
    lines.append("  int flop_gate [FLOPS];")
    lines.append("  string flop_name [FLOPS];")
    lines.append("")
    for number, index in enumerate(gates):
        name = instances[index][1]
        lines.append(f"  assign enable[{number}] = {scope}{reference(name)}.GATE;")
    for number, (_, name) in enumerate(flops):
        lines.append(f"  assign d[{number}] = {scope}{reference(name)}.D;")
        lines.append(f"  assign q[{number}] = {scope}{reference(name)}.Q;")
    lines.append("")
    lines.append("  initial begin")
    for number, index in enumerate(gates):
        lines.append(f"    gate_name[{number}] = {sv_string(instances[index][1].lstrip(chr(92)))};")
        lines.append(f"    gate_parent[{number}] = {parent[number]};")
    for number, (gate, name) in enumerate(flops):
        lines.append(f"    flop_gate[{number}] = {gate};")
        lines.append(f"    flop_name[{number}] = {sv_string(name.lstrip(chr(92)))};")
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic force_data();")
    for number, name in enumerate(deposit_flops):
        lines.append(f"    force {scope}{reference(name)}.D = pattern[{number}];")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic release_data();")
    for name in deposit_flops:
        lines.append(f"    release {scope}{reference(name)}.D;")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--bench", default="tdec_capture_tb")
    parser.add_argument("--deposit", action="store_true",
                        help="also force the D pin of every flop, for a netlist without scan")
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        if not any(model["role"] == "flop" for model in models.values()):
            raise NetlistError("no flop among the cell models")
        instances, aliases, unknown = read_netlist(arguments.netlist, models, arguments.gate_cell)
        gates, parent, flops, inverted = trace(instances, aliases, models, arguments.gate_cell)
    except (OSError, NetlistError) as error:
        print(f"CAPTURE FAIL: {error}")
        return 1

    deposit_flops = all_flops(instances, models) if arguments.deposit else []
    write_map(arguments.output, arguments.bench, instances, gates, parent, flops, deposit_flops)
    print(f"CAPTURE netlist: {len(instances)} instances, {len(gates)} clock gates, {len(flops)} flops behind them, "
          f"{sum(1 for number in parent if number >= 0)} gates below another gate")
    if inverted:
        print(f"CAPTURE netlist: {inverted} flops behind a gate on an inverted clock, not checked")
    if unknown:
        print("CAPTURE netlist: cells without a model, taken as neither buffer nor flop: " + " ".join(unknown))
    if arguments.deposit:
        print(f"CAPTURE netlist: {len(deposit_flops)} flops loaded by forcing their D pins")
    if not gates or not flops:
        print("CAPTURE FAIL: no clock gate with flops behind it")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
