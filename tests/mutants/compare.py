# python3 tests/mutants/compare.py OUT NUMBER...
# compares the port traces of each mutant's bench runs in OUT/NUMBER with those of OUT/none,
# sample by sample, and prints a table; exits 1 if an unmutated run failed or a trace is missing
import pathlib
import sys


def bench_result(log):
    if not log.exists():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    if "BENCH PASS" in lines:
        return "pass"
    if "BENCH FAIL" in lines:
        return "fail"
    return "stopped"


def first_difference(reference, trace):
    counts = {"clk": 0, "apb_pclk": 0}
    with reference.open() as expected_file, trace.open() as seen_file:
        names = expected_file.readline().split()[3:]
        if seen_file.readline().split()[3:] != names:
            return "ports differ", counts
        for expected, seen in zip(expected_file, seen_file):
            if expected != seen:
                expected = expected.split()
                seen = seen.split()
                if expected[:2] != seen[:2]:
                    return f"sample order: {' '.join(expected[:2])} against {' '.join(seen[:2])}", counts
                ports = [name for name, a, b in zip(names, expected[2:], seen[2:]) if a != b]
                return f"{expected[0]} edge {expected[1]}: {', '.join(ports)}", counts
            counts[expected.split(maxsplit=1)[0]] += 1
        rest_expected = sum(1 for _ in expected_file)
        rest_seen = sum(1 for _ in seen_file)
    if rest_expected or rest_seen:
        return f"length: {rest_expected} samples more in the unmutated trace, {rest_seen} in the mutant's", counts
    return "equal", counts


def main():
    out = pathlib.Path(sys.argv[1])
    runs = sorted(path.stem for path in (out / "none").glob("*.trace"))
    problems = 0

    print("design run                    bench    equal samples before the first difference, or all")
    for run in runs:
        result = bench_result(out / "none" / f"{run}.log")
        print(f"none  {run:22} bench {result}")
        if result != "pass":
            problems += 1

    for number in sys.argv[2:]:
        for run in runs:
            reference = out / "none" / f"{run}.trace"
            trace = out / number / f"{run}.trace"
            result = bench_result(out / number / f"{run}.log")
            if not trace.exists():
                print(f"{number:5} {run:22} bench {result:8} no trace")
                problems += 1
                continue
            verdict, counts = first_difference(reference, trace)
            print(f"{number:5} {run:22} bench {result:8} clk {counts['clk']:7} apb_pclk {counts['apb_pclk']:6}  {verdict}")

    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
