"""Unit clock rules on the locked bench's runs (make unit-clocks, make test-unit-clocks).

python3 checks/unit_clocks.py OUT [--mutant N] [--runs RUN,...] [--expect-violation] [--jobs J]

Builds the RTL of the design description (or one mutant of tests/mutants/mutate.py) in Verilator,
the simulator of the sign-off bench, with tests/unit_clocks/tdec_unit_clock_check.sv bound into the
scheduler, runs the bench runs of the design description (all, or those named), and reads each log.

Without --expect-violation it passes when every run ends in BENCH PASS with the checker's summary,
no rule is broken, and each rule was checked in some cycle. With --expect-violation (the bad input)
it passes when every run gives the summary and some rule is broken. Anything else fails: a missing
tool or file, a failed build, a run without a summary, an unparsed summary.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tests/unit_clocks/tdec_unit_clock_check.sv"
GATE_MODEL = ROOT / "tests/scan/sg13g2_slgcp_1.v"
SUMMARY = re.compile(r"^UNIT CLOCKS SUMMARY idle (\d+) checked (\d+) violations start (\d+) checked (\d+) violations$")
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"unit-clocks: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def build(out, mutant, jobs, design):
    if shutil.which("verilator") is None:
        fail("verilator not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram = pathlib.Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [GATE_MODEL] + [sram / name for name in SRAM_MODELS]
    for path in models + [CHECKER]:
        if not path.is_file():
            fail(f"{path} is missing")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    if run([sys.executable, "tests/mutants/mutate.py", mutant, str(out)], out / "mutate.log"):
        fail(f"mutant {mutant} not applied (see {out / 'mutate.log'})")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", str(out / "obj"), "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-Itb", f"-I{out / 'rtl'}", *map(str, models), "-f", str(out / "files.f"),
               *design["bench"]["files"], str(CHECKER)]
    if run(command, out / "build.log"):
        fail(f"build failed (see {out / 'build.log'})")
    if run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
            "OPT_GLOBAL=-O1"], out / "compile.log"):
        fail(f"compile failed (see {out / 'compile.log'})")


def bench_run(out, plusargs):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = out / f"{name}.log"
    run([str(out / "obj/bench"), "+verilator+seed+1", *plusargs.split(), "+period_ns=7.8125"], log)
    lines = log.read_text(errors="replace").splitlines()
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("UNIT CLOCKS SUMMARY")]
    if len(summaries) != 1 or summaries[0] is None:
        return name, "BENCH PASS" in lines, None
    return name, "BENCH PASS" in lines, [int(value) for value in summaries[0].groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--mutant", default="none")
    parser.add_argument("--runs", default="")
    parser.add_argument("--expect-violation", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    plusargs = design["bench"]["plusargs"]
    if args.runs:
        wanted = args.runs.split(",")
        plusargs = [p for p in plusargs if p.lstrip("+").split()[0] in wanted]
        if len(plusargs) != len(wanted):
            fail(f"runs {args.runs} not all in the design description")

    out = pathlib.Path(args.out).resolve()
    build(out, args.mutant, args.jobs, design)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda p: bench_run(out, p), plusargs))

    totals = [0, 0, 0, 0]
    problems = []
    for name, passed, counts in results:
        if counts is None:
            problems.append(f"{name}: no checker summary")
            print(f"{name:26} bench {'pass' if passed else 'FAIL'}  no summary")
            continue
        totals = [a + b for a, b in zip(totals, counts)]
        print(f"{name:26} bench {'pass' if passed else 'FAIL'}  idle {counts[0]:7} checked {counts[1]:5} broken"
              f"  start {counts[2]:6} checked {counts[3]:5} broken")
        if not passed and not args.expect_violation:
            problems.append(f"{name}: bench did not pass")
    print(f"{'all runs':26}              idle {totals[0]:7} checked {totals[1]:5} broken"
          f"  start {totals[2]:6} checked {totals[3]:5} broken")

    if problems:
        fail("; ".join(problems))
    broken = totals[1] + totals[3]
    if args.expect_violation:
        if broken == 0:
            fail(f"mutant {args.mutant} broke no rule")
        print(f"unit-clocks: mutant {args.mutant} broke a rule, as it must")
        return
    if totals[0] == 0 or totals[2] == 0:
        fail("a rule was checked in no cycle")
    if broken:
        fail(f"{broken} cycles break a rule")
    print(f"unit-clocks: PASS, {len(results)} runs")


if __name__ == "__main__":
    main()
