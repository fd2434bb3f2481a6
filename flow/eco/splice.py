# Run as: splice.py compare --base DEF --routed DEF --changed NETS --report FILE
#     or: splice.py splice --into DEF --routes DEF --changed NETS --out DEF
import argparse
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"splice: {message}")
    sys.exit(1)


def read_names(path):
    with open(path) as text:
        names = [line.strip() for line in text if line.strip()]
    if not names:
        fail(f"{path} lists no nets")
    return names


def def_unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The lines of a DEF with the NETS section cut into entries: (head, entries, tail), each entry
    a (name, lines) pair in the order of the file."""
    head, entries, tail = [], [], []
    part = head
    entry = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if part is head:
                head.append(line)
                if words[:1] == ["NETS"]:
                    part = entries
                continue
            if part is tail:
                tail.append(line)
                continue
            if entry is None:
                if words[:2] == ["END", "NETS"]:
                    tail.append(line)
                    part = tail
                    continue
                if words[:1] != ["-"] or len(words) < 2:
                    fail(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
                entry = (words[1], [line])
            else:
                entry[1].append(line)
            if line.rstrip().endswith(";"):
                entries.append(entry)
                entry = None
    if part is not tail:
        fail(f"{path}: no complete NETS section")
    return head, entries, tail


def parse_entry(lines):
    """Pins, use and wiring of one net. The wiring is the set of its path segments, so that the same
    wires written in another order compare equal."""
    words = " ".join(lines).split()
    if words[-1] == ";":
        words = words[:-1]
    elif words[-1].endswith(";"):
        words[-1] = words[-1][:-1]
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.add(" ".join(words[index + 1:close]))
        index = close + 1
    use = "SIGNAL"
    segments = []
    while index < len(words):
        if words[index] != "+":
            fail(f"net {words[1]}: unexpected {words[index]}")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword == "USE":
            use = words[index + 2]
        elif keyword in WIRING:
            current = [keyword]
            for word in words[index + 2:end]:
                if word == "NEW":
                    segments.append(" ".join(current))
                    current = [keyword]
                else:
                    current.append(word)
            segments.append(" ".join(current))
        index = end
    return pins, use, tuple(sorted(segments))


def compare(args):
    listed = {def_unescape(name) for name in read_names(args.changed)}
    _, base_entries, _ = read_def(args.base)
    _, routed_entries, _ = read_def(args.routed)
    if not base_entries or not routed_entries:
        fail("a DEF without nets")
    base = {name: lines for name, lines in base_entries}
    routed = {name: lines for name, lines in routed_entries}
    keys = {def_unescape(name) for name in routed}
    missing = sorted(listed - keys)
    if missing:
        fail(f"{len(missing)} changed nets are not in {args.routed}, first {missing[0]}")

    # entries written alike are alike; only the others are parsed
    rows = []
    unrouted = []
    for name, lines in routed.items():
        is_listed = def_unescape(name) in listed
        if name in base and base[name] == lines:
            continue
        pins, use, wiring = parse_entry(lines)
        if use in ("POWER", "GROUND"):
            continue
        if len(pins) > 1 and not wiring:
            unrouted.append(name)
        if name not in base:
            rows.append((name, use, "new", is_listed))
            continue
        base_pins, _, base_wiring = parse_entry(base[name])
        if base_wiring == wiring and base_pins == pins:
            continue
        kind = "pins" if base_pins != pins else "wires"
        rows.append((name, use, kind, is_listed))
    removed = sorted(name for name in base if name not in routed)

    intended = [row for row in rows if row[3]]
    others = [row for row in rows if not row[3]]
    other_clocks = [row for row in others if row[1] == "CLOCK"]
    other_pins = [row for row in others if row[2] != "wires"]
    with open(args.report, "w") as report:
        report.write(f"nets in the routed DEF   {len(routed)}\n")
        report.write(f"nets rewired             {len(rows)}\n")
        report.write(f"  changed nets           {len(intended)} of {len(listed)} listed\n")
        report.write(f"  other nets             {len(others)}\n")
        report.write(f"  other clock nets       {len(other_clocks)}\n")
        report.write(f"other nets with new pins {len(other_pins)}\n")
        report.write(f"nets removed             {len(removed)}\n")
        report.write(f"nets unrouted            {len(unrouted)}\n")
        report.write("\nnet\tuse\tchange\tlisted\n")
        for name, use, kind, is_listed in sorted(rows, key=lambda row: (row[3], row[1] != "CLOCK", row[0])):
            report.write(f"{name}\t{use}\t{kind}\t{'yes' if is_listed else 'no'}\n")
        for name in removed:
            report.write(f"{name}\t-\tremoved\t-\n")
        for name in unrouted:
            report.write(f"{name}\t-\tunrouted\t-\n")
    with open(args.report) as report:
        print(report.read().split("\n\n")[0])
    if other_pins or unrouted:
        fail(f"{len(other_pins)} unlisted nets have new pins and {len(unrouted)} nets have no wires")


def splice(args):
    changed = read_names(args.changed)
    head, entries, tail = read_def(args.into)
    _, route_entries, _ = read_def(args.routes)
    routes = {def_unescape(name): lines for name, lines in route_entries}
    wanted = {def_unescape(name) for name in changed}
    spliced = 0
    with open(args.out, "w") as out:
        out.writelines(head)
        for name, lines in entries:
            key = def_unescape(name)
            if key in wanted:
                if key not in routes:
                    fail(f"net {name} is not routed in {args.routes}")
                pins, _, _ = parse_entry(lines)
                route_pins, _, wiring = parse_entry(routes[key])
                if pins != route_pins:
                    fail(f"net {name} has other pins in {args.routes}")
                if len(pins) > 1 and not wiring:
                    fail(f"net {name} has no wires in {args.routes}")
                lines = routes[key]
                spliced += 1
            out.writelines(lines)
        out.writelines(tail)
    if spliced != len(wanted):
        fail(f"spliced {spliced} of {len(wanted)} nets, the rest are not in {args.into}")
    print(f"spliced {spliced} nets from {args.routes} into {args.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
compare_parser = commands.add_parser("compare")
compare_parser.add_argument("--base", required=True)
compare_parser.add_argument("--routed", required=True)
compare_parser.add_argument("--changed", required=True)
compare_parser.add_argument("--report", required=True)
compare_parser.set_defaults(run=compare)
splice_parser = commands.add_parser("splice")
splice_parser.add_argument("--into", required=True)
splice_parser.add_argument("--routes", required=True)
splice_parser.add_argument("--changed", required=True)
splice_parser.add_argument("--out", required=True)
splice_parser.set_defaults(run=splice)
arguments = parser.parse_args()
arguments.run(arguments)
