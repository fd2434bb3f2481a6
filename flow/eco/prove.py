import os
import random
import re
import subprocess


def union_cone(model, nets):
    """Cells behind several nets, in evaluation order, and their leaf nets."""
    netlist = model.netlist
    combinational = model.combinational()
    seen = set()
    cells = set()
    leaves = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] not in combinational:
            leaves.add(net)
            continue
        if driver[0] in cells:
            continue
        cells.add(driver[0])
        master, pins = netlist.instances[driver[0]]
        for pin in model.cells[master].inputs:
            stack.append(pins[pin])
    position = model.position()
    return sorted(cells, key=position.__getitem__), leaves


def write_blif(model, endpoints, names, path, inputs):
    """The cones of {output name: net} as BLIF, leaves named by names[leaf key]."""
    cells, leaves = union_cone(model, endpoints.values())
    local = {}

    def name_of(net):
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    lines = []
    for net in leaves:
        key, inverted = model.leaf[net]
        lines.append(f".names {names[key]} {name_of(net)}\n{'0' if inverted else '1'} 1\n")
    for cell_name in cells:
        master, pins = model.netlist.instances[cell_name]
        cell = model.cells[master]
        for pin in cell.outputs:
            if pin not in pins:
                continue
            count, table = cell.table[pin]
            ins = " ".join(name_of(pins[p]) for p in cell.inputs)
            rows = ["".join(str((row >> i) & 1) for i in range(count)) + " 1"
                    for row in range(1 << count) if (table >> row) & 1]
            header = f".names {ins} {name_of(pins[pin])}".replace("  ", " ")
            if count == 0:
                lines.append(header + ("\n1\n" if table else "\n"))
            else:
                lines.append(header + "\n" + "".join(row + "\n" for row in rows))
    for output, net in endpoints.items():
        lines.append(f".names {name_of(net)} {output}\n1 1\n")
    with open(path, "w") as out:
        out.write(".model cones\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(endpoints) + "\n")
        out.write("".join(lines) + ".end\n")


def leaf_keys(model, nets):
    return {model.leaf[net][0] for net in union_cone(model, nets)[1]}


def simulate_pattern(first, second, pairs, fixed, count, seed):
    """Endpoint keys whose values differ under count patterns that hold the fixed leaves; the other
    leaves are 0 in the first pattern and random in the rest."""
    rng = random.Random(seed)
    mask = (1 << count) - 1
    values = {}

    def leaf_values(model, leaves):
        result = {}
        for net in leaves:
            key, inverted = model.leaf[net]
            if key not in values:
                if key in fixed:
                    values[key] = mask if fixed[key] else 0
                else:
                    values[key] = rng.getrandbits(count) & ~1
            value = values[key]
            result[net] = value ^ mask if inverted else value
        return result

    differing = []
    cells_a, leaves_a = union_cone(first, [a for a, _ in pairs.values()])
    cells_b, leaves_b = union_cone(second, [b for _, b in pairs.values()])
    result_a = first.evaluate_cone(cells_a, leaf_values(first, leaves_a), mask)
    result_b = second.evaluate_cone(cells_b, leaf_values(second, leaves_b), mask)
    for key, (a, b) in pairs.items():
        if result_a[a] != result_b[b]:
            differing.append(key)
    return differing


def prove(first, second, pairs, work, prover, seconds, log):
    """Splits {key: (net in first, net in second)} into proved equal, differing and undecided, by
    combinational equivalence with the leaves as free inputs. A counterexample of the prover is
    simulated on every pair of the batch, so that one run can part several."""
    os.makedirs(work, exist_ok=True)
    equal, differing, undecided = [], [], []
    pending = [list(pairs)]
    run = 0
    while pending:
        batch = pending.pop()
        if not batch:
            continue
        run += 1
        outputs = {key: f"o{index}" for index, key in enumerate(batch)}
        keys = sorted(leaf_keys(first, [pairs[k][0] for k in batch]) | leaf_keys(second, [pairs[k][1] for k in batch]))
        names = {key: f"l{index}" for index, key in enumerate(keys)}
        inputs = [names[key] for key in keys]
        write_blif(first, {outputs[k]: pairs[k][0] for k in batch}, names, f"{work}/first.blif", inputs)
        write_blif(second, {outputs[k]: pairs[k][1] for k in batch}, names, f"{work}/second.blif", inputs)
        command = [prover, "-c", f"cec -T {seconds} -C 1000000 {work}/first.blif {work}/second.blif"]
        try:
            text = subprocess.run(command, capture_output=True, text=True, timeout=seconds + 120).stdout
        except subprocess.TimeoutExpired:
            text = "timed out"
        verdict = next((line for line in text.splitlines() if "Networks are" in line or "failed" in line),
                       text.strip().splitlines()[-1] if text.strip() else "no output")
        log.write(f"run {run}: {len(batch)} endpoints, {len(keys)} leaves: {verdict.strip()[:160]}\n")
        if re.search(r"Networks are equivalent", text):
            equal += batch
            continue
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s+(\S+)", text)
        pattern = re.search(r"Input pattern:\s*(.*)", text)
        if failed and pattern:
            by_name = {value: key for key, value in names.items()}
            fixed = {}
            for item in pattern.group(1).split():
                name, _, bit = item.partition("=")
                if name in by_name:
                    fixed[by_name[name]] = int(bit)
            found = set(simulate_pattern(first, second, {k: pairs[k] for k in batch}, fixed, 64, run))
            failing = {key for key, output in outputs.items() if output == failed.group(1)}
            found |= failing
            differing += sorted(found)
            log.write(f"  counterexample parts {len(found)} endpoints\n")
            pending.append([k for k in batch if k not in found])
            continue
        if len(batch) > 1:
            half = len(batch) // 2
            pending += [batch[:half], batch[half:]]
        else:
            undecided += batch
    return equal, differing, undecided
