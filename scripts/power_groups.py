#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
UNIT_NAMES = {"u_core_reset": "reset synchronizers", "u_core_reset_seen": "reset synchronizers",
              "u_fb_reset": "reset synchronizers", "u_fb_reset_seen": "reset synchronizers"}
UNIT_ORDER = ["g_term[*] tables", "g_term[*] multipliers", "u_capture", "u_delay", "u_envelope", "u_summer",
              "u_packet", "u_fb_fifo", "reset synchronizers", "clock tree buffers", "clock gates", "spares",
              "fill, tap and antenna", "ports only"]
CLASS_ORDER = ["macros", "flops", "combinational", "clock tree buffers", "clock gates", "fill, tap and antenna"]


class Failure(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\")


def named_unit(name, cell):
    if name.startswith(("FILLER_", "ANTENNA_", "TAP_", "PHY_")) or re.search(r"fill|decap|antenna|tap", cell):
        return "fill, tap and antenna"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(clkbuf|clkload|cts)", name):
        return "clock tree buffers"
    if re.search(r"_s?lgcp_", cell):
        return "clock gates"
    if "." not in name:
        return None
    first, second = name.split(".")[:2]
    if first.startswith("g_term["):
        return {"u_table": "g_term[*] tables", "u_cmul": "g_term[*] multipliers"}.get(second, "g_term[*] other")
    return UNIT_NAMES.get(first, first)


def cell_class(name, cell, cells):
    unit = named_unit(name, cell)
    if unit in ("fill, tap and antenna", "clock tree buffers", "clock gates"):
        return unit
    if cell.startswith("RM_"):
        return "macros"
    if cell in cells and cells[cell].sequential:
        return "flops"
    return "combinational"


def read_netlist(path, cells):
    text = open(path).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = {plain(item) for item in header.group(1).split(",")} if header else set()
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for cell, raw_name, body in INSTANCE.findall(text):
        if cell not in cells:
            continue
        name = plain(raw_name)
        for pin, connected in CONNECTION.findall(body):
            direction = cells[cell].pins[pin].direction if pin in cells[cell].pins else None
            if direction is None:
                bus = [bit for bit in cells[cell].pins if bit.startswith(pin + "[")]
                direction = cells[cell].pins[bus[0]].direction if bus else None
            for net in NET.findall(connected):
                if "'" in net:
                    continue
                net = plain(net)
                if direction == "output":
                    drivers[net] = name
                    outputs[name].append(net)
                elif direction == "input":
                    loads[net].append(name)
                    inputs[name].append(net)
    return ports, drivers, loads, outputs, inputs


def attribute(unnamed, units, ports, drivers, loads, outputs, inputs):
    """Units that each unnamed cell's outputs reach, or else that drive it."""
    forward = {}

    def reach(start, step, memo):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in memo and not done:
                continue
            if done:
                found = set()
                for other, port in step(name):
                    if port:
                        found.add("ports only")
                    elif units.get(other):
                        found.add(units[other])
                    elif other in memo:
                        found |= memo[other]
                memo[name] = found
                continue
            memo[name] = set()
            stack.append((name, True))
            for other, port in step(name):
                if not port and not units.get(other) and other in unnamed and other not in memo:
                    stack.append((other, False))
        return memo[start]

    def ahead(name):
        for net in outputs[name]:
            if net in ports:
                yield None, True
            for load in loads[net]:
                yield load, False

    def behind(name):
        for net in inputs[name]:
            if net in ports:
                yield None, True
            elif net in drivers:
                yield drivers[net], False

    backward = {}
    result = {}
    for name in unnamed:
        found = reach(name, ahead, forward)
        if not found or found == {"ports only"}:
            found = reach(name, behind, backward) or found
            if len(found) > 1:
                found = found - {"ports only"}
        result[name] = found
    return result


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    aligns = ["<"] + [">"] * (len(headings) - 1)
    lines = ["  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(headings, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sign-off's power by unit and by cell class.")
    parser.add_argument("--signoff", required=True, help="sign-off result folder")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty, for directions and flops")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    for needed in ("power/instances.tsv", "layout/final.v", "report.json"):
        if not (folder / needed).is_file():
            raise Failure(f"{folder / needed} is missing")
    cells = {}
    for path in arguments.liberty + sorted(str(path) for path in (folder / "power").glob("macro*.lib")):
        cells.update(liberty.read_cells(path, energy=False))
    rows = []
    with open(folder / "power" / "instances.tsv") as text:
        if not text.readline().startswith("instance\tcell\tinternal_w"):
            raise Failure("instances.tsv has an unexpected header")
        for line in text:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise Failure(f"instances.tsv: cannot read {line.strip()[:60]!r}")
            rows.append((words[0], words[1], *(float(word) for word in words[2:])))
    figures = json.load(open(folder / "report.json"))["figures"]

    units = {name: named_unit(name, cell) for name, cell, *_ in rows}
    unnamed = {name for name, unit in units.items() if unit is None}
    ports, drivers, loads, outputs, inputs = read_netlist(folder / "layout" / "final.v", cells)
    missing = [name for name in unnamed if name not in outputs]
    if missing:
        raise Failure(f"{len(missing)} cells of instances.tsv are not in final.v, such as {missing[0]}")
    reached = attribute(unnamed, units, ports, drivers, loads, outputs, inputs)

    by_unit = defaultdict(lambda: Counter())
    by_class = defaultdict(lambda: Counter())
    shared_mw = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(name, cell, cells)
        by_class[kind].update({"instances": 1, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total})
        if units[name] is not None:
            by_unit[units[name]].update({"instances": 1, "named": total, "total": total})
            if kind == "macros":
                by_unit[units[name]]["macros"] += total
            continue
        targets = sorted(reached[name]) or ["ports only"]
        if len(targets) > 1:
            shared_mw += total * 1e3
        for target in targets:
            by_unit[target].update({"attributed_instances": 1.0 / len(targets), "attributed": total / len(targets),
                                    "total": total / len(targets)})

    total_w = sum(row[5] for row in rows)
    print(f"POWER GROUPS {arguments.label}".rstrip())
    print(f"sign-off {folder}: power_mw {figures['power_mw']:.4f}, instances.tsv total {total_w * 1e3:.4f} mW")
    print(f"{len(unnamed)} cells without a hierarchical name ({sum(r[5] for r in rows if r[0] in unnamed) * 1e3:.4f} mW) "
          f"go to the unit whose registers or macros their outputs reach, else to the one that drives them; "
          f"{shared_mw:.4f} mW of cells that reach several units is split evenly among them")

    print("\nBY UNIT (mW)")
    order = UNIT_ORDER + sorted(set(by_unit) - set(UNIT_ORDER))
    lines = []
    for unit in order:
        if unit not in by_unit:
            continue
        own = by_unit[unit]
        lines.append([unit, f"{own['instances']:.0f}", f"{own['attributed_instances']:.0f}", f"{own['macros'] * 1e3:.4f}",
                      f"{(own['named'] - own['macros']) * 1e3:.4f}", f"{own['attributed'] * 1e3:.4f}",
                      f"{own['total'] * 1e3:.4f}", f"{own['total'] / total_w:.1%}"])
    lines.append(["total", f"{sum(u['instances'] for u in by_unit.values()):.0f}",
                  f"{sum(u['attributed_instances'] for u in by_unit.values()):.0f}",
                  f"{sum(u['macros'] for u in by_unit.values()) * 1e3:.4f}",
                  f"{sum(u['named'] - u['macros'] for u in by_unit.values()) * 1e3:.4f}",
                  f"{sum(u['attributed'] for u in by_unit.values()) * 1e3:.4f}",
                  f"{sum(u['total'] for u in by_unit.values()) * 1e3:.4f}", "100.0%"])
    print(table(["unit", "named cells", "unnamed cells", "macros", "named cells", "unnamed cells", "total", "share"],
                lines))

    print("\nBY CELL CLASS (mW)")
    lines = []
    for kind in CLASS_ORDER:
        own = by_class[kind]
        lines.append([kind, f"{own['instances']:.0f}", f"{own['internal'] * 1e3:.4f}", f"{own['switching'] * 1e3:.4f}",
                      f"{own['leakage'] * 1e3:.4f}", f"{own['total'] * 1e3:.4f}", f"{own['total'] / total_w:.1%}"])
    lines.append(["total", f"{len(rows)}"] + [f"{sum(c[key] for c in by_class.values()) * 1e3:.4f}"
                                             for key in ("internal", "switching", "leakage", "total")] + ["100.0%"])
    print(table(["class", "instances", "internal", "switching", "leakage", "total", "share"], lines))

    if abs(total_w * 1e3 - figures["power_mw"]) > 0.01:
        raise Failure(f"instances.tsv adds to {total_w * 1e3:.4f} mW, not sign-off's {figures['power_mw']:.4f} mW")
    if arguments.json:
        json.dump({"label": arguments.label, "signoff": str(folder), "power_mw": figures["power_mw"],
                   "units_mw": {unit: {key: value * (1e3 if key not in ("instances", "attributed_instances") else 1)
                                       for key, value in own.items()} for unit, own in by_unit.items()},
                   "classes_mw": {kind: {key: value * (1e3 if key != "instances" else 1) for key, value in own.items()}
                                  for kind, own in by_class.items()}}, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    try:
        main()
    except (Failure, liberty.LibertyError) as failure:
        print(f"POWER GROUPS FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
