#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Tracks a gcell offers on each signal layer: the cells' grid over the gcell,
# less the share that global routing holds back (flow settings, GLOBAL ROUTE).
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}


class Failure(Exception):
    pass


def read_outline(def_file):
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    area = re.search(r"DIEAREA([^;]*);", text)
    if not units or not area:
        raise Failure(f"{def_file}: no units or outline")
    scale = int(units.group(1))
    numbers = [int(value) / scale for value in re.findall(r"-?\d+", area.group(1))]
    xs = sorted(set(numbers[0::2]))
    ys = sorted(set(numbers[1::2]))
    if len(xs) != 3 or len(ys) != 3:
        raise Failure(f"{def_file}: the outline is no L")
    return scale, xs, ys


def read_guides(guide_file, scale):
    boxes = []
    inside = False
    with open(guide_file) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                inside = True
            elif words == [")"]:
                inside = False
            elif inside:
                if len(words) != 5:
                    raise Failure(f"{guide_file}:{number}: unparsed line {line.strip()!r}")
                x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
                boxes.append((x0, y0, x1, y1, words[4]))
    if not boxes:
        raise Failure(f"{guide_file}: no guides")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        scale, xs, ys = read_outline(arguments.def_file)
        boxes = read_guides(arguments.guides, scale)
    except (OSError, Failure) as error:
        print(f"ROUTE DEMAND FAILED: {error}")
        return 1

    # The smallest guide is one gcell.
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    notch_x, notch_y = xs[1], ys[1]
    demand = defaultdict(int)
    # A guide of one gcell is a pin's access or a via stack, not a wire.
    for x0, y0, x1, y1, layer in boxes:
        if layer not in PITCH or (round((x1 - x0) / gcell) == 1 and round((y1 - y0) / gcell) == 1):
            continue
        for column in range(round(x0 / gcell), round(x1 / gcell)):
            for row in range(round(y0 / gcell), round(y1 / gcell)):
                demand[(layer, column, row)] += 1

    columns = range(round(notch_x / gcell), int(xs[2] / gcell))
    rows = range(0, int(notch_y / gcell))
    print(f"route demand {arguments.label}: leg x {notch_x:.1f} to {xs[2]:.1f} um, y 0 to {notch_y:.1f} um, "
          f"gcell {gcell:.2f} um, {len(columns) * len(rows)} gcells")
    totals = []
    for layer in PITCH:
        capacity = gcell / PITCH[layer] * (1.0 - ADJUSTMENT[layer])
        use = sorted(demand[(layer, column, row)] / capacity for column in columns for row in rows)
        mean = sum(use) / len(use)
        high = use[int(0.95 * (len(use) - 1))]
        full = sum(1 for value in use if value > 1.0) / len(use)
        totals.append(mean)
        print(f"  {layer}: mean {100 * mean:.1f}%, 95th percentile {100 * high:.1f}%, "
              f"{100 * full:.1f}% of gcells over capacity")
    print(f"  all layers: mean {100 * sum(totals) / len(totals):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
