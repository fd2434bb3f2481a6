#!/usr/bin/env python3
"""Metal density of the block's GDS against the kit's density rules.

usage: density.py GDS LAYER_PROPERTIES RULES_JSON REPORT
"""

import json
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layer, rule names and rule keys of the kit's deck: global minimum, global maximum, windowed
# minimum and maximum (Metal1 to Metal5 only)
LAYERS = [
    ("Metal1", "M1.j", "M1_j", "M1.k", "M1_k", "M1Fil"),
    ("Metal2", "M2.j", "Mn_j", "M2.k", "Mn_k", "M2Fil"),
    ("Metal3", "M3.j", "Mn_j", "M3.k", "Mn_k", "M3Fil"),
    ("Metal4", "M4.j", "Mn_j", "M4.k", "Mn_k", "M4Fil"),
    ("Metal5", "M5.j", "Mn_j", "M5.k", "Mn_k", "M5Fil"),
    ("TopMetal1", "TM1.c", "TM1_c", "TM1.d", "TM1_d", None),
    ("TopMetal2", "TM2.c", "TM2_c", "TM2.d", "TM2_d", None),
]
# the specification leaves TopMetal2 to the chip, so the block may have none
MAY_BE_EMPTY = {"TopMetal2"}


def fail(message):
    raise SystemExit(f"density: {message}")


def layer_numbers(properties_file):
    """Layer and datatype of each named layer purpose in the kit's layer properties."""
    numbers = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def windows(die, size, step):
    """Window boxes of size by size over the die, the last row and column set against its far edges."""
    def starts(low, high):
        if high - low <= size:
            return [low]
        found = []
        start = low
        while start + size < high:
            found.append(start)
            start += step
        found.append(high - size)
        return found

    return [db.DBox(x, y, min(x + size, die.right), min(y + size, die.top))
            for y in starts(die.bottom, die.top) for x in starts(die.left, die.right)]


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    gds, properties_file, rules_file, report_file = sys.argv[1:]

    numbers = layer_numbers(properties_file)
    rules = json.load(open(rules_file))["drc_rules"]
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    die = top.dbbox()
    die_area = die.area()
    window_size = float(rules["MFil_h_w"])
    window_boxes = windows(die, window_size, window_size / 2)

    lines = [
        f"gds        {gds}",
        f"die        {die.left:.2f} {die.bottom:.2f} {die.right:.2f} {die.top:.2f} um ({die_area / 1e6:.3f} mm2)",
        f"windows    {len(window_boxes)} of {window_size:.0f} x {window_size:.0f} um at a {window_size / 2:.0f} um step"
        f" (last row and column against the north and east edges), Metal1 to Metal5",
        "density    drawn and fill shapes less slits, over the die",
        "",
        f"{'layer':<10} {'gds':>7} {'density':>8} {'rule':>6} {'min':>5} {'rule':>6} {'max':>5}"
        f" {'windows':>13} {'rule':>7} {'min':>5} {'max':>5}  against the kit",
    ]
    lowest_lines = []
    for name, min_rule, min_key, max_rule, max_key, window_rule in LAYERS:
        purposes = {}
        for purpose in ("drawing", "filler", "slit"):
            key = f"{name}.{purpose}"
            if key not in numbers:
                fail(f"the layer properties have no {key}")
            purposes[purpose] = numbers[key]
        for key in (min_key, max_key):
            if key not in rules:
                fail(f"the kit's rules have no {key}")

        def region(purpose):
            index = layout.find_layer(*purposes[purpose])
            if index is None:
                return db.Region()
            return db.Region(top.begin_shapes_rec(index))

        metal = (region("drawing") + region("filler")) - region("slit")
        metal.merge()
        if metal.is_empty() and name not in MAY_BE_EMPTY:
            fail(f"{gds} has no {name} ({purposes['drawing'][0]}/{purposes['drawing'][1]})")
        area = metal.area() * layout.dbu ** 2
        density = 100.0 * area / die_area
        low = 100.0 * float(rules[min_key])
        high = 100.0 * float(rules[max_key])
        verdicts = []
        if density < low:
            verdicts.append(f"below {min_rule}")
        if density > high:
            verdicts.append(f"above {max_rule}")

        window_text = f"{'--':>13} {'--':>7} {'--':>5} {'--':>5}"
        if window_rule:
            shares = []
            for box in window_boxes:
                inside = metal.area(box.to_itype(layout.dbu)) * layout.dbu ** 2
                shares.append(100.0 * inside / box.area())
            window_low = 100.0 * float(rules["MFil_h"])
            window_high = 100.0 * float(rules["MFil_k"])
            window_text = (f"{min(shares):5.1f} - {max(shares):5.1f} {window_rule:>7} {window_low:5.0f}"
                           f" {window_high:5.0f}")
            lowest = min(range(len(shares)), key=shares.__getitem__)
            box = window_boxes[lowest]
            lowest_lines.append(f"{name:<10} {shares[lowest]:5.1f}% in the window {box.left:.0f} {box.bottom:.0f}"
                                f" {box.right:.0f} {box.top:.0f} um")
            below = sum(share < window_low for share in shares)
            above = sum(share > window_high for share in shares)
            if below:
                verdicts.append(f"{below} windows below {window_rule}.h")
            if above:
                verdicts.append(f"{above} windows above {window_rule}.k")
        if name in MAY_BE_EMPTY and metal.is_empty():
            verdicts.append("none drawn, left to the chip")
        gds_layer = f"{purposes['drawing'][0]}/{purposes['drawing'][1]}"
        lines.append(f"{name:<10} {gds_layer:>7} {density:7.2f}% {min_rule:>6} {low:5.0f} {max_rule:>6} {high:5.0f}"
                     f" {window_text}  {', '.join(verdicts) or 'within'}")

    lines += ["", "least dense window of each layer"] + lowest_lines
    text = "\n".join(lines) + "\n"
    open(report_file, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
