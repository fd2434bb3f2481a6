# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS
# LEF, GDS and technology files come from the flow's environment.
import os
import sys

import pya

lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
technology_file = os.environ["KLAYOUT_TECH_FILE"]
layer_map = os.environ["KLAYOUT_LAYER_MAP"]


def fail(message):
    print("stream: " + message)
    sys.exit(1)


def def_via_count(path):
    """Vias placed in the routing of NETS and SPECIALNETS, arrays counted by their members.

    A via is the name that follows a point in a routing statement, whether the reader knows it or
    not, so that a via lost in reading shows as a difference.
    """
    not_vias = {"(", "NEW", "RECT", "MASK", "VIRTUAL", "+", ";"}
    count = 0
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for index, word in enumerate(words[1:], start=1):
                if words[index - 1] != ")" or word in not_vias:
                    continue
                if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                    count += int(words[index + 2]) * int(words[index + 4])
                else:
                    count += 1
    return count


# The platform's technology lists no LEF files, and a LEF path given there counts from the DEF's
# folder. Absolute paths keep the vias of a DEF read from any folder.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# vias as placed in the DEF against the via cells that the reader placed
expected = def_via_count(def_file)
placed = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        placed += instance.size()
print(f"vias {placed} placed of {expected} in the DEF")
if expected == 0 or placed != expected:
    fail(f"the GDS has {placed} vias where the DEF has {expected}")

# cells from LEF are abstracts: empty them and take their layout from the GDS libraries
used = {instance.cell.name for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
print(f"cells {len(used)} masters, each with its layout")

# port labels and pin shapes, which the layout-versus-schematic check reads
labels = 0
pins = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    if info.datatype == 25:
        labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
    elif info.datatype == 2:
        pins += top.shapes(index).size()
print(f"pins {pins} shapes and {labels} labels at the top")
if labels == 0 or pins == 0:
    fail("the top cell has no pin shapes or no port labels")

# only the design's own tree goes out
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(gds_file)
print(f"wrote {gds_file}")
