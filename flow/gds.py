import re
import sys

import pya


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


# READ THE LAYOUT
# Paths count from the working folder. The reader would otherwise take LEF
# paths from the DEF's folder and drop the vias, with a warning only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 2
config.paths_relative_to_cwd = True
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {[cell.name for cell in tops]}")
top = tops[0]

# CELLS WITHOUT A LAYOUT
# The SRAM views hold empty placeholder cells of their bit array. Any other
# empty cell is a master that found no layout.
allowed = re.compile(allow_empty)
empty = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without a layout: {sorted(empty)[:10]}")

# WIRES, VIAS AND PINS
# Wires lie in the top cell, and vias are instances of via cells in it. The
# top cell must hold both on every routing layer, and a pin shape and a label
# for every signal port.
wire_layers = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
               "TopMetal1": (126, 0)}
via_layers = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
via_cells = {inst.cell_index for inst in top.each_inst() if inst.cell.name.startswith("VIA_")}
missing = []
for name, (number, datatype) in wire_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or top.shapes(index).is_empty():
        missing.append(name)
for name, (number, datatype) in via_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or all(layout.cell(cell).shapes(index).is_empty() for cell in via_cells):
        missing.append(name)
if missing:
    fail(f"no wires or vias on {missing}")

ports = set()
with open(def_file) as channel:
    in_pins = False
    for line in channel:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*- (\S+) \+ NET \S+.*\+ USE (SIGNAL|CLOCK|RESET|SCAN)", line)
            if match:
                ports.add(match.group(1))
labels = set()
for number in (8, 10, 30, 50, 67, 126):
    index = layout.find_layer(number, 25)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
unlabelled = sorted(ports - labels)
if not ports or unlabelled:
    fail(f"{len(unlabelled)} of {len(ports)} signal ports without a label: {unlabelled[:10]}")

# The header dates are left out, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds: {top.name}, {len(top.called_cells())} cells, {len(ports)} signal ports labelled, written to {out_file}")
