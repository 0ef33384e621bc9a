import re
import sys
from collections import Counter

def_file, svg_file, *lef_files = sys.argv[1:]

units = [
    ("envelope", r"u_envelope\.", "#e15759"),
    ("sample delay", r"u_delay\.", "#f28e2b"),
    ("table logic", r"g_term\[\d\]\.u_table\.", "#d4b30c"),
    ("multipliers", r"g_term\[\d\]\.u_cmul\.", "#59a14f"),
    ("summer", r"u_summer\.", "#2f6fb0"),
    ("capture", r"u_capture\.", "#9d5fa0"),
    ("feedback FIFO", r"u_fb_fifo\.", "#ef7fb4"),
    ("packet unit", r"u_packet\.", "#8c6d4f"),
]
tool_colour = "#b8b8b8"
skipped_pins = {"CLK", "SCD", "SCE"}


def fail(message):
    sys.exit(f"picture: {message}")


# CELL SIZES AND OUTPUTS
sizes = {}
outputs = set()
for lef_file in lef_files:
    master = None
    for line in open(lef_file):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif master and words[:2] == ["DIRECTION", "OUTPUT"]:
            outputs.add((master, pin))

# DIE, COMPONENTS, PINS AND NETS
die = []
cells = {}
pins = []
nets = []
section = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "DIEAREA":
        numbers = [int(word) / 1000 for word in words if re.fullmatch(r"-?\d+", word)]
        die = list(zip(numbers[0::2], numbers[1::2]))
    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if not match:
            fail(f"unplaced component {words[1]}")
        name = words[1].replace("\\", "")
        cells[name] = (words[2], int(match[1]) / 1000, int(match[2]) / 1000, match[3])
    elif section == "PINS":
        if words[0] == "-":
            pin = None if "SPECIAL" in words else words[1]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match and pin:
            pins.append((pin, int(match[1]) / 1000, int(match[2]) / 1000))
    elif section == "NETS" and words[0] in ("-", "("):
        if words[0] == "-":
            nets.append(([], []))
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
            name = instance.replace("\\", "")
            if name in cells and pin not in skipped_pins:
                nets[-1][(cells[name][0], pin) in outputs].append(name)
if len(die) < 4 or not cells or not pins or not nets:
    fail(f"{def_file} lacks the die, components, pins or nets")
missing = sorted({master for master, *_ in cells.values()} - set(sizes))
if missing:
    fail(f"no LEF size for {missing[:5]}")

# UNITS OF THE LOGIC CELLS
# Synthesis names only the registers and macros after their unit, and numbers
# its logic cells (_26910_). A logic cell belongs to the unit of the registers
# it feeds, so each cell takes the unit most of its loads have, round by round
# backward from the registers. Clock and scan pins are not followed, because
# the clock trees and scan chains run across the units.
macros = {name for name, (master, *_) in cells.items() if master.startswith("RM_IHPSG13")}
unit_of = {}
for name in cells:
    for label, pattern, colour in units:
        if re.match(pattern, name):
            unit_of[name] = label
while True:
    votes = {}
    for loads, drivers in nets:
        labels = [unit_of[name] for name in loads if name in unit_of]
        for name in drivers:
            if labels and name not in unit_of:
                votes.setdefault(name, Counter()).update(labels)
    if not votes:
        break
    for name, count in votes.items():
        unit_of[name] = count.most_common(1)[0][0]

# CELLS
left, right, top, bottom = 70, 12, 12, 26
width = 800
die_width = max(x for x, y in die)
die_height = max(y for x, y in die)
scale = (width - left - right) / die_width
height = round(die_height * scale) + top + bottom


def pixel(x, y):
    return left + x * scale, top + (die_height - y) * scale


def box(name):
    master, x, y, orientation = cells[name]
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    column, row = pixel(x, y + cell_height)
    return column, row, cell_width * scale, cell_height * scale


colours = {label: colour for label, pattern, colour in units}
synthesized = re.compile("|".join(pattern for label, pattern, colour in units) + r"|_\d+_$")
paths = {colour: [] for colour in [*colours.values(), tool_colour]}
for name, (master, *_) in cells.items():
    if name in macros or master.startswith("sg13g2_fill"):
        continue
    column, row, box_width, box_height = box(name)
    colour = colours[unit_of[name]] if synthesized.match(name) and name in unit_of else tool_colour
    paths[colour].append(f"M{column:.1f} {row:.1f}h{box_width:.2f}v{box_height:.2f}h{-box_width:.2f}z")

# OUTLINE
# Without an explicit stroke-opacity the converter's own SVG renderer draws no
# outline at all.
outline = " L".join("{:.1f} {:.1f}".format(*pixel(x, y)) for x, y in die)
svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}" '
       'font-family="DejaVu Sans" font-size="12">',
       f'<rect width="{width}" height="{height}" fill="white"/>',
       f'<path d="M{outline} Z" fill="#f7f7f7" stroke="#333333" stroke-width="1.2" stroke-opacity="1"/>']
for colour, shapes in paths.items():
    svg.append(f'<path fill="{colour}" d="{"".join(shapes)}"/>')

# MACROS
for name in sorted(macros):
    column, row, box_width, box_height = box(name)
    kind = "table" if ".u_table." in name else "capture"
    index = re.search(r"\[(\d)\]", name)[1]
    svg.append(f'<rect x="{column:.1f}" y="{row:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" '
               'fill="#d5dde6" stroke="#4a5563" stroke-opacity="1"/>')
    svg.append(f'<text x="{column + box_width / 2:.1f}" y="{row + box_height / 2 + 5:.1f}" text-anchor="middle" '
               f'font-size="14" fill="#2c3440">{kind} {index}</text>')

# PORTS
groups = {}
for pin, x, y in pins:
    column, row = pixel(x, y)
    svg.append(f'<circle cx="{column:.1f}" cy="{row:.1f}" r="1.2" fill="#222222"/>')
    groups.setdefault(re.sub(r"(_[iq]|_data)?\[\d+\]$|_valid$|_ready$", "", pin), []).append((column, row))
for text, group, anchor, shift_x, shift_y in [("tx_in \u2192", "tx_in", "end", -6, 4),
                                              ("\u2192 tx_out", "tx_out", "start", 10, -14),
                                              ("cfg", "cfg", "middle", 0, 16),
                                              ("rsp", "rsp", "middle", 0, 16),
                                              ("fb", "fb", "middle", 0, 16)]:
    column = sum(column for column, row in groups[group]) / len(groups[group]) + shift_x
    row = sum(row for column, row in groups[group]) / len(groups[group]) + shift_y
    svg.append(f'<text x="{column:.1f}" y="{row:.1f}" text-anchor="{anchor}" font-weight="bold">{text}</text>')

# LEGEND
# It fills the notch, which holds no cells.
for number, (label, colour) in enumerate([*colours.items(), ("tool-added", tool_colour)]):
    column, row = width - right - 120, top + 10 + number * 16
    svg.append(f'<rect x="{column}" y="{row}" width="11" height="11" fill="{colour}"/>')
    svg.append(f'<text x="{column + 17}" y="{row + 10}">{label}</text>')
svg.append("</svg>")

with open(svg_file, "w", encoding="utf-8") as output:
    output.write("\n".join(svg) + "\n")
counts = Counter(unit_of.get(name, "none") for name in cells if re.fullmatch(r"_\d+_", name))
print(f"picture: {len(cells)} components, logic cells by unit {dict(counts)}")
