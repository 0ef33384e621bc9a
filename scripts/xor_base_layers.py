import sys

import pya


def fail(message):
    print(f"XOR ERROR: {message}")
    sys.exit(1)


# Metal1 and every layer above it, by GDS layer number, labels included. All
# other layers of both files are compared, datatypes apart.
METAL_STACK = {
    8: "Metal1", 9: "Passiv", 10: "Metal2", 19: "Via1", 29: "Via2", 30: "Metal3", 36: "MIM", 49: "Via3",
    50: "Metal4", 63: "TEXT", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 129: "Vmim",
    133: "TopVia2", 134: "TopMetal2",
}
REQUIRED = {1: "Activ", 5: "GatPoly", 6: "Cont", 14: "pSD", 31: "NWell"}


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


first_layout, first_top = read(first)
second_layout, second_top = read(second)
if first_top.name != second_top.name:
    fail(f"top cells differ: {first_top.name} and {second_top.name}")


def base_layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METAL_STACK:
            found[(info.layer, info.datatype)] = index
    return found


first_layers = base_layers(first_layout)
second_layers = base_layers(second_layout)
for number, name in REQUIRED.items():
    if (number, 0) not in first_layers or (number, 0) not in second_layers:
        fail(f"{name} ({number}/0) is missing from a layout")

# COMPARE
# Both layouts share one hierarchical store, so identical cells cancel without
# being flattened.
store = pya.DeepShapeStore()
store.threads = int(threads) if "threads" in globals() else 1
differences = 0
lines = []
for key in sorted(set(first_layers) | set(second_layers)):
    regions = []
    for layout, top, layers in ((first_layout, first_top, first_layers), (second_layout, second_top, second_layers)):
        if key in layers:
            regions.append(pya.Region(top.begin_shapes_rec(layers[key]), store))
        else:
            regions.append(pya.Region())
    shapes = (regions[0] ^ regions[1]).count()
    differences += shapes
    lines.append(f"{key[0]}/{key[1]} {shapes}")

with open(report, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"xor: {len(lines)} layers below Metal1 compared, {differences} shapes differ")
if differences:
    fail(f"{differences} shapes differ, per layer in {report}")
