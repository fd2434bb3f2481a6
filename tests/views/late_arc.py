# Run as: python3 tests/views/late_arc.py MODEL.lib DELAY_NS BAD.lib
# Copies a timing model with the late clock-to-output arc of its first output pin made DELAY_NS later
# (every value of its cell_rise and cell_fall tables), and prints that pin's name.
import re
import sys


def main(model, delay, bad):
    with open(model) as text:
        lines = text.readlines()

    pin = direction = None
    start = None
    depth = 0
    chosen = None
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found and start is None:
            pin, direction = found.group(1), None
        if re.match(r"\s*direction : output;", line) and start is None:
            direction = "output"
        if re.match(r"\s*timing\(\) \{", line) and start is None and direction == "output":
            start, depth = number, 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                group = "".join(lines[start:number + 1])
                if "timing_type : rising_edge;" in group and "sdf_cond" not in group:
                    chosen = (pin, start, number)
                    break
                start = None
    if chosen is None:
        print("late_arc: %s has no late clock-to-output arc" % model)
        return 1

    pin, start, end = chosen
    table = None
    shifted = 0
    for number in range(start, end + 1):
        line = lines[number]
        found = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if found:
            table = found.group(1)
        if table in ("cell_rise", "cell_fall") and '"' in line:
            def later(match):
                return ",".join("%.5f" % (float(value) + delay) for value in match.group(1).split(","))
            lines[number] = re.sub(r'"([^"]+)"', lambda match: '"%s"' % later(match), line)
            shifted += 1
    if not shifted:
        print("late_arc: no table rows found in the arc of %s" % pin)
        return 1
    with open(bad, "w") as text:
        text.writelines(lines)
    print("late_arc %s %+.3f ns on its late clock-to-output arc, %d table rows" % (pin, delay, shifted))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: late_arc.py MODEL.lib DELAY_NS BAD.lib")
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2]), sys.argv[3]))
