#!/usr/bin/env python3
"""Clock skew between the flops behind register gates and the flops on leaf buffers of each unit.

usage: clock_spread.py --limit NS [--report FILE] ARRIVALS...

Each ARRIVALS file is written by checks/clock_spread.tcl for one corner of the routed layout. A
register's arrival is halfway between its early and late rising arrival. For every unit that has
flops of both kinds, the skew between the kinds is the larger of (latest gated - earliest buffered)
and (latest buffered - earliest gated); it must not exceed the limit. Reported beside, not judged:
the whole clock's spread, and how many tree cells stand between each register gate and its flops.
"""

import argparse
import sys
from collections import defaultdict


def fail(message):
    raise SystemExit(f"clock spread: {message}")


def read_arrivals(path):
    """Corner and register rows (clock, pin, unit, kind, arrival) of one file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("corner\t"):
        fail(f"{path}: no corner line at the top")
    corner = lines[0].split("\t", 1)[1]
    rows = []
    footer = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 8 and footer is None:
            _, clock, pin, unit, kind, between, early, late = fields
            if kind not in ("gates", "buffers"):
                fail(f"{path}:{number}: unknown kind {kind!r}")
            if (kind == "gates") != between.isdigit() or (kind == "buffers" and between != "-"):
                fail(f"{path}:{number}: cells below the gate {between!r} do not fit the kind {kind!r}")
            try:
                arrival = (float(early) + float(late)) / 2.0
            except ValueError:
                fail(f"{path}:{number}: arrival not a number: {line!r}")
            rows.append((clock, pin, unit, kind, arrival, between))
        elif fields[0] == "registers" and len(fields) == 2 and footer is None:
            footer = int(fields[1])
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    if footer is None:
        fail(f"{path}: no registers line at the end (file cut short?)")
    if footer != len(rows):
        fail(f"{path}: {len(rows)} register rows where the file counts {footer}")
    if not rows:
        fail(f"{path}: no registers")
    return corner, rows


def extreme(rows, pick):
    """The extreme arrival of the rows and a register that has it."""
    value = pick(row[4] for row in rows)
    pin = next(row[1] for row in rows if row[4] == value)
    return value, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True, help="largest skew between the kinds in a unit, ns")
    parser.add_argument("--report", help="write the table here as well")
    parser.add_argument("arrivals", nargs="+")
    args = parser.parse_args()

    out = []
    failures = []
    compared = 0
    corners = set()
    below = defaultdict(lambda: defaultdict(int))
    for path in args.arrivals:
        corner, rows = read_arrivals(path)
        if corner in corners:
            fail(f"corner {corner} given twice")
        corners.add(corner)
        by_clock = defaultdict(list)
        for row in rows:
            by_clock[row[0]].append(row)
        for clock, clock_rows in sorted(by_clock.items()):
            low, low_pin = extreme(clock_rows, min)
            high, high_pin = extreme(clock_rows, max)
            out.append(f"{clock} at {corner}: {len(clock_rows)} registers, arrival {low:.3f} to {high:.3f} ns, "
                       f"spread {high - low:.3f} ns (earliest {low_pin}, latest {high_pin}; not judged)")
            out.append(f"  {'unit':<14} {'gated':>6} {'buffered':>8} {'gated_ns':>15} {'buffered_ns':>15} "
                       f"{'unit_spread':>11} {'between':>8}")
            by_unit = defaultdict(list)
            for row in clock_rows:
                by_unit[row[2]].append(row)
            for unit, unit_rows in sorted(by_unit.items()):
                gated = [row for row in unit_rows if row[3] == "gates"]
                buffered = [row for row in unit_rows if row[3] == "buffers"]
                for row in gated:
                    below[(clock, corner)][int(row[5])] += 1
                spread = max(row[4] for row in unit_rows) - min(row[4] for row in unit_rows)

                def span(part):
                    if not part:
                        return "-"
                    return f"{min(row[4] for row in part):.3f}-{max(row[4] for row in part):.3f}"

                between = "-"
                if gated and buffered:
                    compared += 1
                    g_low, g_low_pin = extreme(gated, min)
                    g_high, g_high_pin = extreme(gated, max)
                    b_low, b_low_pin = extreme(buffered, min)
                    b_high, b_high_pin = extreme(buffered, max)
                    skew = max(g_high - b_low, b_high - g_low)
                    between = f"{skew:.3f}"
                    if skew > args.limit:
                        pair = (g_high_pin, b_low_pin) if g_high - b_low >= b_high - g_low else (b_high_pin, g_low_pin)
                        failures.append(f"{clock} {corner} {unit}: {skew:.3f} ns between gated and buffered flops, "
                                        f"over {args.limit:.3f} ({pair[0]} against {pair[1]})")
                out.append(f"  {unit:<14} {len(gated):>6} {len(buffered):>8} {span(gated):>15} {span(buffered):>15} "
                           f"{spread:>11.3f} {between:>8}")
    for (clock, corner), counts in sorted(below.items()):
        text = ", ".join(f"{count} through {cells} cell{'s' if cells != 1 else ''}"
                         for cells, count in sorted(counts.items()))
        out.append(f"{clock} at {corner}: gated flops by tree cells between gate and flop: {text} (not judged)")
    if not compared:
        failures.append("no unit has both gated and buffered flops: nothing was compared")
    out.append(f"{compared} unit readings compared with the limit of {args.limit:.3f} ns")
    out.extend(f"FAIL {failure}" for failure in failures)
    out.append("clock spread: FAIL" if failures else "clock spread: PASS")
    text = "\n".join(out) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
