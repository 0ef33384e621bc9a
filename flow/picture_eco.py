import os
import re
import sys

def_file, taken_file, nets_file, svg_file, title, *lef_files = sys.argv[1:]


def fail(message):
    sys.exit(f"picture: {message}")


def names(path):
    return [line.strip().replace("\\", "") for line in open(path) if line.strip()]


taken = names(taken_file)
rerouted = set(names(nets_file))
if not taken or not rerouted:
    fail(f"{taken_file} or {nets_file} is empty")

# CELL SIZES
sizes = {}
for lef_file in lef_files:
    master = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

# COMPONENTS AND ROUTED WIRES
# A routed point written as ( * y ) or ( x * ) repeats the previous point's
# coordinate.
cells = {}
wires = {}
section = None
net = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            cells[words[1].replace("\\", "")] = (words[2], int(match[1]) / 1000, int(match[2]) / 1000, match[3])
    elif section == "NETS":
        if words[0] == "-":
            net = words[1].replace("\\", "")
        if net not in rerouted:
            continue
        match = re.search(r"(?:ROUTED|NEW) (\S+)(.*)", line)
        if not match:
            continue
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match[2]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / 1000, last[1] if y == "*" else int(y) / 1000))
        if len(points) > 1:
            wires.setdefault(net, []).append((match[1], points))
missing = [name for name in taken if name not in cells]
if missing:
    fail(f"taken cells not in {def_file}: {missing[:5]}")
# A tie net whose loads were all taken keeps no wire.
unrouted = sorted(rerouted - set(wires))
if not wires or any(not name.startswith("spare_") for name in unrouted):
    fail(f"rerouted nets without wires: {unrouted[:5]}")

# VIEW
# The picture shows the region that the change spans, with a margin.
# PICTURE_VIEW gives the region instead, so that two layouts are drawn alike.
xs = [x for shapes in wires.values() for layer, points in shapes for x, y in points]
ys = [y for shapes in wires.values() for layer, points in shapes for x, y in points]
margin = 40.0
x0, x1 = min(xs) - margin, max(xs) + margin
y0, y1 = min(ys) - margin, max(ys) + margin
if os.environ.get("PICTURE_VIEW"):
    x0, x1, y0, y1 = (float(value) for value in os.environ["PICTURE_VIEW"].split(","))
height = 800
scale = height / (y1 - y0)
width = round((x1 - x0) * scale) + 230


def pixel(x, y):
    return (x - x0) * scale, (y1 - y) * scale


def box(name):
    master, x, y, orientation = cells[name]
    cell_width, cell_height = sizes.get(master, (0.0, 0.0))
    column, row = pixel(x, y + cell_height)
    return column, row, cell_width * scale, cell_height * scale


layer_colours = {"Metal1": "#7f7f7f", "Metal2": "#1f77b4", "Metal3": "#2ca02c", "Metal4": "#d62728",
                 "Metal5": "#9467bd", "TopMetal1": "#8c564b"}
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
       'font-family="DejaVu Sans" font-size="12">',
       f'<rect width="{width}" height="{height}" fill="white"/>']

# BACKGROUND CELLS AND MACROS
shapes = []
for name, (master, x, y, orientation) in cells.items():
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or master not in sizes:
        continue
    if not (x0 - 300 < x < x1 and y0 - 300 < y < y1):
        continue
    column, row, box_width, box_height = box(name)
    if master.startswith("RM_IHPSG13"):
        svg.append(f'<rect x="{column:.1f}" y="{row:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" '
                   'fill="#d5dde6" stroke="#4a5563" stroke-opacity="1"/>')
        continue
    shapes.append(f"M{column:.1f} {row:.1f}h{box_width:.2f}v{box_height:.2f}h{-box_width:.2f}z")
svg.append(f'<path fill="#dcdcdc" d="{"".join(shapes)}"/>')

# REROUTED NETS
for net, segments in sorted(wires.items()):
    for layer, points in segments:
        path = " L".join("{:.1f} {:.1f}".format(*pixel(x, y)) for x, y in points)
        svg.append(f'<path d="M{path}" fill="none" stroke="{layer_colours.get(layer, "#000000")}" '
                   'stroke-width="1.6" stroke-opacity="1"/>')

# TAKEN SPARES
for name in taken:
    column, row, box_width, box_height = box(name)
    svg.append(f'<rect x="{column:.1f}" y="{row:.1f}" width="{max(box_width, 3):.1f}" height="{max(box_height, 3):.1f}" '
               'fill="#ff7f0e"/>')
    svg.append(f'<circle cx="{column + box_width / 2:.1f}" cy="{row + box_height / 2:.1f}" r="7" fill="none" '
               'stroke="#ff7f0e" stroke-width="2" stroke-opacity="1"/>')

# LEGEND AND SCALE
legend = [(os.environ.get("PICTURE_SPARES", "spare cell taken"), "#ff7f0e")] + [(f"{layer} wire", colour) for layer, colour in layer_colours.items()
                                             if any(l == layer for s in wires.values() for l, p in s)]
column = width - 215
svg.append(f'<rect x="{column - 10}" y="0" width="225" height="{height}" fill="white"/>')
svg.append(f'<text x="{column}" y="24" font-weight="bold">{title}</text>')
for number, (label, colour) in enumerate(legend):
    row = 44 + number * 18
    svg.append(f'<rect x="{column}" y="{row}" width="11" height="11" fill="{colour}"/>')
    svg.append(f'<text x="{column + 17}" y="{row + 10}">{label}</text>')
row = 44 + len(legend) * 18 + 16
svg.append(f'<text x="{column}" y="{row}">{len(taken)} cells, {len(rerouted)} nets</text>')
svg.append(f'<text x="{column}" y="{row + 18}">x {x0:.0f} to {x1:.0f} um</text>')
svg.append(f'<text x="{column}" y="{row + 36}">y {y0:.0f} to {y1:.0f} um</text>')
bar = 100 * scale
svg.append(f'<path d="M{column} {row + 60} h{bar:.1f}" stroke="#222222" stroke-width="3" stroke-opacity="1"/>')
svg.append(f'<text x="{column}" y="{row + 78}">100 um</text>')
svg.append("</svg>")

with open(svg_file, "w", encoding="utf-8") as output:
    output.write("\n".join(svg) + "\n")
print(f"picture: {len(taken)} taken cells, {len(wires)} rerouted nets with wires, {len(unrouted)} tie nets left without loads, in x {x0:.0f}-{x1:.0f}, y {y0:.0f}-{y1:.0f} um")
