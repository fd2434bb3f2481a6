#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
import tomllib


class CheckError(Exception):
    pass


def read_goals(path):
    goals = {}
    for goal in tomllib.loads(pathlib.Path(path).read_text())["goal"]:
        goals[goal["figure"]] = goal
    for figure in ("bench_max_half_iteration_cycles", "bench_min_passthrough_latency_cycles",
                   "bench_max_passthrough_latency_cycles", "die_area_um2", "die_aspect_ratio"):
        if figure not in goals:
            raise CheckError(f"{path}: no goal for {figure}")
    return goals


def bench_figures(logs):
    figures = {}
    for log in logs:
        for number, line in enumerate(pathlib.Path(log).read_text(errors="replace").splitlines(), 1):
            if not line.startswith("FIGURE"):
                continue
            match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line.strip())
            if not match:
                raise CheckError(f"{log}:{number}: unreadable figure line: {line.strip()}")
            figures.setdefault(match[1], []).append((int(match[2]), f"{log}:{number}"))
    return figures


def report_line(path, pattern):
    text = pathlib.Path(path).read_text()
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no line matches '{pattern}'")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--place-report", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    goals = read_goals(args.limits)
    results = []

    def judge(name, value, low, high, where):
        passed = (low is None or value >= low) and (high is None or value <= high)
        if low is None:
            bounds = f"at most {high}"
        elif high is None:
            bounds = f"at least {low}"
        else:
            bounds = f"{low} to {high}"
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {value} ({bounds}) from {where}")

    # bench figures, every run that printed one
    figures = bench_figures(args.logs)
    for figure in ("half_iteration_cycles", "passthrough_latency_cycles"):
        if figure not in figures:
            raise CheckError(f"no FIGURE {figure} in {len(args.logs)} bench logs")
    half = goals["bench_max_half_iteration_cycles"]
    for value, where in figures["half_iteration_cycles"]:
        judge("half_iteration_cycles", value, half.get("min"), half.get("max"), where)
    low = goals["bench_min_passthrough_latency_cycles"]["min"]
    high = goals["bench_max_passthrough_latency_cycles"]["max"]
    for value, where in figures["passthrough_latency_cycles"]:
        judge("passthrough_latency_cycles", value, low, high, where)

    # utilization as placement starts
    match = report_line(args.place_report, r"^utilization at start\s+([\d.]+) %")
    judge("utilization_at_start_pct", float(match[1]), args.utilization - args.utilization_tolerance,
          args.utilization + args.utilization_tolerance, args.place_report)

    # die outline
    match = report_line(args.floorplan_report, r"^die\s+([\d.]+) x ([\d.]+) um")
    width = float(match[1])
    height = float(match[2])
    area = goals["die_area_um2"]
    judge("die_area_um2", round(width * height), area.get("min"), area.get("max"), args.floorplan_report)
    aspect = goals["die_aspect_ratio"]
    judge("die_aspect_ratio", round(width / height, 4), aspect.get("min"), aspect.get("max"), args.floorplan_report)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL targets: {error}")
        sys.exit(1)
