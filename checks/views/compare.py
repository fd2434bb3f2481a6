# Run as: python3 checks/views/compare.py --sdc SDC --tolerance INPUT OUTPUT [--signoff REPORT]
#             --corner NAME TOP FLAT [--corner ...]
# Compares the slack through every data port as the chip reads it (top) with the block's own flat
# reading, at each corner. Exits 1 on a difference over the tolerance and 2 when it cannot judge.
import argparse
import json
import math
import os
import re
import sys


class Unreadable(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                raise Unreadable("%s:%d: unexpected line: %s" % (path, number, line.strip()))
            name, direction, setup, hold = words
            try:
                slacks[name] = (direction, float(setup), float(hold))
            except ValueError:
                raise Unreadable("%s:%d: unexpected slack: %s" % (path, number, line.strip()))
    if not slacks:
        raise Unreadable("%s holds no port" % path)
    return slacks


def unlatched_ports(sdc):
    """Ports bounded by set_max_delay -ignore_clock_latency, whose delay bound leaves out the clock
    tree that the model's arcs hold."""
    with open(sdc) as text:
        found = re.findall(r"set_max_delay .*-ignore_clock_latency -from \[get_ports \{([^}]*)\}\]", text.read())
    return {name for names in found for name in names.split()}


def signoff_items(report):
    with open(report) as text:
        checks = json.load(text)["checks"]
    items = [item for item in checks["slack"]["items"]
             if item["name"].split("/")[0] in ("output_setup", "output_hold")]
    if not items:
        raise Unreadable("%s has no output_setup or output_hold item" % report)
    return [(item["name"], item["status"], item["text"]) for item in items]


def compare(corner, top, flat, tolerance, unlatched):
    failures = []
    if set(top) != set(flat):
        failures.append("%s: ports differ, only in the top: %s, only in the block: %s" % (
            corner, " ".join(sorted(set(top) - set(flat))) or "none", " ".join(sorted(set(flat) - set(top))) or "none"))
    rows = []
    for direction in ("input", "output"):
        for side, index in (("setup", 1), ("hold", 2)):
            worst_top = worst_flat = math.inf
            worst_name = ""
            largest = (0.0, "")
            compared = 0
            for name in sorted(set(top) & set(flat)):
                if flat[name][0] != direction:
                    continue
                if top[name][0] != direction:
                    failures.append("%s: %s is an %s of the top and an %s of the block" % (corner, name, top[name][0], direction))
                    continue
                if direction == "input" and side == "setup" and name in unlatched:
                    continue
                top_slack, flat_slack = top[name][index], flat[name][index]
                if math.isinf(top_slack) or math.isinf(flat_slack):
                    if math.isinf(top_slack) != math.isinf(flat_slack):
                        failures.append("%s: %s %s is timed in only one reading (top %s, block %s)" % (
                            corner, name, side, top_slack, flat_slack))
                    continue
                compared += 1
                worst_top = min(worst_top, top_slack)
                if flat_slack < worst_flat:
                    worst_flat, worst_name = flat_slack, name
                difference = top_slack - flat_slack
                if abs(difference) > abs(largest[0]):
                    largest = (difference, name)
                if abs(difference) > tolerance[direction]:
                    failures.append("%s: %s %s differs by %+.4f ns (top %.4f, block %.4f), over %.3f ns" % (
                        corner, name, side, difference, top_slack, flat_slack, tolerance[direction]))
            if not compared:
                failures.append("%s: no %s %s slack to compare" % (corner, direction, side))
            rows.append((direction, side, compared, worst_top, worst_flat, worst_name, largest))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", nargs=2, type=float, required=True, metavar=("INPUT", "OUTPUT"))
    parser.add_argument("--signoff")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TOP", "FLAT"))
    arguments = parser.parse_args()
    tolerance = {"input": arguments.tolerance[0], "output": arguments.tolerance[1]}

    try:
        unlatched = unlatched_ports(arguments.sdc)
        readings = [(corner, read_slacks(top), read_slacks(flat)) for corner, top, flat in arguments.corner]
        items = None
        if arguments.signoff and os.path.exists(arguments.signoff):
            items = signoff_items(arguments.signoff)
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print("views: could not run: %s" % error)
        print("VIEWS FAIL")
        return 2

    failures = []
    for corner, top, flat in readings:
        rows, found = compare(corner, top, flat, tolerance, unlatched)
        failures += found
        print("views: %s corner, worst slack in ns" % corner)
        print("  %-13s %5s %8s %8s %-18s %8s  %s" % ("ports", "count", "top", "block", "block's worst", "largest", "at"))
        for direction, side, compared, worst_top, worst_flat, worst_name, (difference, name) in rows:
            print("  %-13s %5d %8.4f %8.4f %-18s %+8.4f  %s" % (
                direction + " " + side, compared, worst_top, worst_flat, worst_name, difference, name))
        for name in sorted(unlatched & set(flat)):
            print("  not compared: %s setup, top %.4f, block %.4f (set_max_delay -ignore_clock_latency)" % (
                name, top[name][1], flat[name][1]))
    print("views: tolerance %.3f ns on inputs, %.3f ns on outputs" % (tolerance["input"], tolerance["output"]))

    if items is None:
        print("views: no sign-off report at %s" % arguments.signoff)
    else:
        print("views: sign-off report %s" % arguments.signoff)
        for name, status, text in items:
            print("  %-36s %-5s %s" % (name, status, text))

    for failure in failures:
        print("FAIL " + failure)
    print("VIEWS FAIL" if failures else "VIEWS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
