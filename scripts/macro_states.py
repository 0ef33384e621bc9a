#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

GROUPS = [("CLK", "clock"), ("ADDR", "address"), ("DIN", "data in"), ("BM", "mask"),
          ("MEN", "enables"), ("WEN", "enables"), ("REN", "enables"), ("DOUT", "outputs")]
GROUP_ORDER = ["clock", "address", "data in", "mask", "enables", "outputs", "other"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


class Failure(Exception):
    pass


def pin_group(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    if "_BIST_" in base:
        return "other"
    for suffix, group in GROUPS:
        if base.endswith("_" + suffix):
            return group
    return "other"


# SIMULATION LOG
class Port:
    def __init__(self, path, cell, name, fields):
        self.path = path
        self.cell = cell
        self.name = name
        self.fields = fields
        self.lines = []
        self.edges = None
        self.end_ns = None


def read_log(path, scope):
    if not Path(path).is_file():
        raise Failure(f"simulation log {path} is missing")
    ports = {}
    passed = False
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "BENCH" and words[1:] == ["PASS"]:
                passed = True
            elif words[0] == "BENCH" and words[1:] == ["FAIL"]:
                raise Failure(f"{path}:{number}: the bench failed, so its activity is not the workload's")
            elif words[0] == "MACRO_PORT":
                items = [item.partition(":") for item in words[4:]]
                if len(words) < 5 or any(not width.isdigit() for _, _, width in items):
                    raise Failure(f"{path}:{number}: cannot read the pin list, so the log is truncated or damaged")
                fields = [(f"{words[3]}_{name}", int(width)) for name, _, width in items]
                ports[words[1]] = Port(words[1], words[2], words[3], fields)
            elif words[0] == "MACRO_EDGE":
                port = ports.get(words[1])
                if port is None:
                    raise Failure(f"{path}:{number}: edge of {words[1]} before its MACRO_PORT line")
                if len(words) != 3 + len(port.fields):
                    raise Failure(f"{path}:{number}: {len(words) - 3} values for {len(port.fields)} pins, "
                                  f"so the log is truncated or damaged")
                try:
                    values = [int(word, 16) for word in words[3:]]
                except ValueError:
                    raise Failure(f"{path}:{number}: a pin value that is not hexadecimal (X or Z?)")
                edge = int(words[2])
                if port.lines and edge <= port.lines[-1][0]:
                    raise Failure(f"{path}:{number}: edge {edge} of {words[1]} out of order")
                port.lines.append((edge, values))
            elif words[0] == "MACRO_END":
                if len(words) != 4 or words[1] not in ports or not words[2].isdigit():
                    raise Failure(f"{path}:{number}: cannot read the end line, so the log is truncated or damaged")
                ports[words[1]].edges = int(words[2])
                ports[words[1]].end_ns = float(words[3])
    if not ports:
        raise Failure(f"{path}: no MACRO_PORT line, so no macro pin was sampled")
    for port in ports.values():
        if port.edges is None:
            raise Failure(f"{path}: no MACRO_END line for {port.path}: the log is truncated")
        if port.edges == 0 or not port.lines:
            raise Failure(f"{path}: {port.path} saw zero clock edges")
        if port.lines[0][0] != 0 or port.lines[-1][0] >= port.edges:
            raise Failure(f"{path}: the edges of {port.path} do not run from 0 to {port.edges - 1}")
    if not passed:
        raise Failure(f"{path}: no BENCH PASS line: the run did not finish or did not pass")
    instances = defaultdict(list)
    for port in ports.values():
        if not port.path.startswith(scope + "."):
            raise Failure(f"{path}: probe {port.path} lies outside {scope}")
        instances[port.path[len(scope) + 1:].rsplit(".", 1)[0]].append(port)
    return instances


# COUNTING
class Count:
    """Events of one macro instance, summed over its ports."""

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.toggles = Counter()
        self.high_edges = Counter()
        self.edges = Counter()
        self.energy = Counter()
        self.states = []
        self.end_ns = None


def count_instance(name, ports, cell):
    if cell.state_leakage:
        raise Failure(f"{name}: {cell.name} has state-dependent leakage, which the count does not price")
    count = Count(name, cell)
    seen = {}
    for port in ports:
        for position, (field, width) in enumerate(port.fields):
            bits = [field] if width == 1 else [f"{field}[{bit}]" for bit in range(width)]
            for bit, pin in enumerate(bits):
                seen[pin] = (port, position, bit)
    missing = sorted(set(cell.pins) - set(seen))
    if missing:
        raise Failure(f"{name}: pins of {cell.name} never seen in the simulation: {', '.join(missing[:8])}")
    unknown = sorted(set(seen) - set(cell.pins))
    if unknown:
        raise Failure(f"{name}: sampled pins that {cell.name}'s Liberty does not have: {', '.join(unknown[:8])}")
    for port in ports:
        count_port(count, port, seen)
    return count


def count_port(count, port, seen):
    name, cell = count.name, count.cell
    names = [[field] if width == 1 else [f"{field}[{bit}]" for bit in range(width)] for field, width in port.fields]
    own_pins = [pin for bits in names for pin in bits]
    variables = set()
    for pin in own_pins:
        for arc in cell.pins[pin].arcs:
            if arc.when is not None:
                variables |= liberty.pins_of(arc.when)
    variables = sorted(variables)
    for variable in variables:
        if variable not in seen or seen[variable][0] is not port:
            raise Failure(f"{name}: a when condition of port {port.name} names {variable}, "
                          f"which is not a pin of that port")
    places = [seen[variable][1:] for variable in variables]
    prices = {}

    def price(pin, rising, state):
        key = (pin, rising, state)
        if key not in prices:
            arcs = cell.pins[pin].arcs
            values = dict(zip(variables, state))
            chosen = [arc for arc in arcs if arc.when is None or liberty.evaluate(arc.when, values)]
            if arcs and not chosen:
                named = set().union(*(liberty.pins_of(arc.when) for arc in arcs))
                shown = " & ".join(("" if value else "!") + variable
                                   for variable, value in zip(variables, state) if variable in named)
                raise Failure(f"{name}: pin {pin} toggles in the state {shown}, which no when condition of "
                              f"{cell.name}'s Liberty covers")
            prices[key] = (sum(arc.rise if rising else arc.fall for arc in chosen),
                           " | ".join(arc.when_text for arc in chosen if arc.when is not None))
        return prices[key]

    clock = f"{port.name}_CLK"
    groups = [[pin_group(pin) for pin in bits] for bits in names]
    toggles, high_edges, energy = count.toggles, count.high_edges, count.energy
    previous = None
    since = {}
    edge_states = Counter()
    count.end_ns = port.end_ns if count.end_ns is None else max(count.end_ns, port.end_ns)
    for index, (edge, values) in enumerate(port.lines):
        run = (port.lines[index + 1][0] if index + 1 < len(port.lines) else port.edges) - edge
        state = tuple(bool(values[position] >> bit & 1) for position, bit in places)
        if previous is None:
            for position, value in enumerate(values):
                for bit in iterate_bits(value):
                    since[names[position][bit]] = edge
        else:
            for position, value in enumerate(values):
                changed = value ^ previous[position]
                if not changed:
                    continue
                field_names = names[position]
                field_groups = groups[position]
                for bit in iterate_bits(changed):
                    pin = field_names[bit]
                    rising = bool(value >> bit & 1)
                    toggles[pin] += 1
                    energy[field_groups[bit]] += price(pin, rising, state)[0]
                    if rising:
                        since[pin] = edge
                    else:
                        high_edges[pin] += edge - since.pop(pin)

        # Pins change just after a rising edge, so the falling edge before
        # this one saw this line's state too.
        rise, label = price(clock, True, state)
        fall = price(clock, False, state)[0]
        falls = run - (1 if edge == 0 else 0)
        count.energy["clock"] += rise * run + fall * falls
        count.toggles[clock] += run + falls
        edge_states[(label, rise)] += run
        previous = values
    for pin, start in since.items():
        count.high_edges[pin] += port.edges - start
    count.edges[port.name] = port.edges
    for (label, rise), edges in sorted(edge_states.items(), key=lambda item: -item[1]):
        count.states.append({"port": port.name, "state": label or "(no condition)", "edges": edges,
                             "energy_pj": rise * 1e12})


def iterate_bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


# SIGN-OFF RESULTS
def read_activity(path):
    if not Path(path).is_file():
        raise Failure(f"activity file {path} is missing")
    activity = {}
    complete = False
    with open(path) as text:
        for line in text:
            match = ACTIVITY.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}: cannot read the line {line.strip()[:80]!r}")
            elif line.startswith("foreach {objects setter}"):
                complete = True
    if not activity or not complete:
        raise Failure(f"activity file {path} is truncated: it lacks its entries or the closing loop that applies them")
    return activity


def read_instances(path):
    if not Path(path).is_file():
        raise Failure(f"power table {path} is missing")
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in text:
            words = line.rstrip("\n").split("\t")
            if len(words) == 6:
                rows[words[0]] = {"cell": words[1], "internal": float(words[2]), "switching": float(words[3]),
                                  "leakage": float(words[4]), "total": float(words[5])}
    return rows


def independent_power(cell, rates, highs):
    """Internal power as sign-off prices it: every pin independent of the others."""
    power = Counter()
    for pin_name, pin in cell.pins.items():
        for arc in pin.arcs:
            duty = 1.0 if arc.when is None else liberty.probability(arc.when, highs)
            power[pin_group(pin_name)] += (arc.rise + arc.fall) / 2.0 * duty * rates[pin_name]
    return power


# REPORT
def table(headings, rows, aligns=None):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headings) - 1)
    lines = ["  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(headings, aligns, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{str(item):{align}{width}}" for item, align, width in zip(row, aligns, widths)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Price SRAM pin activity by joint pin state.")
    parser.add_argument("--log", required=True, help="simulation log with the MACRO_ lines of tb/power/macro_states.sv")
    parser.add_argument("--liberty", nargs="*", default=[], help="macro Liberty files (default: sign-off's)")
    parser.add_argument("--signoff", help="sign-off result folder to compare with")
    parser.add_argument("--scope", default="dpd_tb.dut", help="hierarchy of the design in the bench")
    parser.add_argument("--slew-ns", type=float, help="input slew for energy tables indexed by it")
    parser.add_argument("--load-pf", type=float, help="output load for energy tables indexed by it")
    parser.add_argument("--toggle-tolerance", type=float, default=0.001,
                        help="allowed difference of a pin's toggle count, as a share of sign-off's")
    parser.add_argument("--toggle-slack", type=int, default=2, help="toggles allowed beyond the share")
    parser.add_argument("--probability-tolerance", type=float, default=0.001,
                        help="allowed difference of a pin's high probability")
    parser.add_argument("--json", help="file for the figures")
    parser.add_argument("--pins", help="file for the activity of every pin beside sign-off's")
    parser.add_argument("--label", default="", help="name of the run in the report")
    arguments = parser.parse_args()

    instances = read_log(arguments.log, arguments.scope)
    liberty_files = arguments.liberty
    if not liberty_files and arguments.signoff:
        liberty_files = sorted(str(path) for path in Path(arguments.signoff, "power").glob("macro*.lib"))
    if not liberty_files:
        raise Failure("no macro Liberty: give --liberty or --signoff")
    point = {"input_transition_time": arguments.slew_ns, "input_net_transition": arguments.slew_ns,
             "total_output_net_capacitance": arguments.load_pf}
    cells = {}
    for path in liberty_files:
        if not Path(path).is_file():
            raise Failure(f"Liberty file {path} is missing")
        try:
            cells.update(liberty.read_cells(path, point))
        except liberty.LibertyError as error:
            raise Failure(f"Liberty: {error}")

    counts = {}
    for name in sorted(instances):
        cell_names = {port.cell for port in instances[name]}
        if len(cell_names) != 1 or next(iter(cell_names)) not in cells:
            raise Failure(f"{name}: cell {' '.join(sorted(cell_names))} has no Liberty among {liberty_files}")
        counts[name] = count_instance(name, instances[name], cells[cell_names.pop()])

    print(f"MACRO STATES {arguments.label}".rstrip())
    print(f"log {arguments.log}")
    print(f"liberty {' '.join(liberty_files)}")
    print("energy tables: " + ("scalar, no slew or load index taken"
                               if arguments.slew_ns is None and arguments.load_pf is None
                               else f"at slew {arguments.slew_ns} ns, load {arguments.load_pf} pF"))
    for name, count in counts.items():
        print(f"{name}: {', '.join(f'{port} {edges} edges' for port, edges in sorted(count.edges.items()))}, "
              f"run {count.end_ns:.3f} ns")

    # Per state of the clock pin
    print("\nCLOCK PIN BY JOINT STATE")
    rows = []
    for name, count in counts.items():
        seconds = count.end_ns * 1e-9
        for state in count.states:
            share = state["edges"] / count.edges[state["port"]]
            rows.append([name, state["port"], state["state"], state["edges"], f"{share:.4f}",
                         f"{state['energy_pj']:.4f}", f"{state['energy_pj'] * 1e-12 * state['edges'] / seconds * 1e3:.4f}"])
    print(table(["instance", "port", "state (Liberty when)", "edges", "share", "pJ/edge", "mW"], rows,
                ["<", "<", "<", ">", ">", ">", ">"]))

    signoff = None
    if arguments.signoff:
        folder = Path(arguments.signoff)
        report_path = folder / "report.json"
        if not report_path.is_file():
            raise Failure(f"sign-off report {report_path} is missing")
        figures = json.load(open(report_path))["figures"]
        signoff = {"workload_ns": figures["workload_ns"], "power_mw": figures["power_mw"],
                   "activity": read_activity(folder / "activity" / "activity.tcl"),
                   "instances": read_instances(folder / "power" / "instances.tsv")}

    # Activity cross-check
    failures = []
    if signoff:
        uncounted = sorted(name for name, row in signoff["instances"].items() if row["cell"] in cells and name not in counts)
        if uncounted:
            raise Failure(f"macros of sign-off's power table that the simulation never sampled: {', '.join(uncounted)}")
        print("\nACTIVITY AGAINST SIGN-OFF'S ANNOTATION")
        print(f"tolerance: toggles within {arguments.toggle_tolerance:.1%} of sign-off's count plus "
              f"{arguments.toggle_slack}, high probability within {arguments.probability_tolerance}")
        rows = []
        pin_rows = []
        workload_s = signoff["workload_ns"] * 1e-9
        for name, count in counts.items():
            if abs(count.end_ns - signoff["workload_ns"]) > 1.0:
                failures.append(f"{name}: run of {count.end_ns:.3f} ns, sign-off's workload {signoff['workload_ns']:.3f} ns")
            compared = 0
            worst_toggles = (0.0, "")
            worst_probability = (0.0, "")
            ours_total = theirs_total = 0.0
            for pin_name in count.cell.pins:
                key = f"{name}.{pin_name}"
                if key not in signoff["activity"]:
                    raise Failure(f"activity file has no entry for {key}")
                rate, high = signoff["activity"][key]
                theirs = rate * workload_s
                ours = count.toggles[pin_name]
                port = pin_name.split("_", 1)[0]
                probability = count.high_edges[pin_name] / count.edges[port]
                if count.cell.pins[pin_name].is_clock:
                    probability = high
                pin_rows.append(f"{key}\t{ours}\t{theirs:.1f}\t{probability:.6f}\t{high:.6f}")
                compared += 1
                ours_total += ours
                theirs_total += theirs
                if abs(ours - theirs) > abs(worst_toggles[0]):
                    worst_toggles = (ours - theirs, pin_name)
                if abs(probability - high) > abs(worst_probability[0]):
                    worst_probability = (probability - high, pin_name)
                if abs(ours - theirs) > arguments.toggle_tolerance * theirs + arguments.toggle_slack:
                    failures.append(f"{key}: {ours} toggles, sign-off {theirs:.1f}")
                if abs(probability - high) > arguments.probability_tolerance:
                    failures.append(f"{key}: high {probability:.5f}, sign-off {high:.5f}")
            rows.append([name, compared, f"{ours_total:.0f}", f"{theirs_total:.1f}",
                         f"{worst_toggles[0]:+.1f} {worst_toggles[1]}".strip(),
                         f"{worst_probability[0]:+.5f} {worst_probability[1]}".strip()])
        print(table(["instance", "pins", "toggles", "sign-off", "largest toggle difference",
                     "largest probability difference"], rows, ["<", ">", ">", ">", "<", "<"]))
        if arguments.pins:
            with open(arguments.pins, "w") as text:
                text.write("pin\ttoggles\tsignoff_toggles\thigh\tsignoff_high\n")
                text.write("\n".join(pin_rows) + "\n")
            print(f"every pin: {arguments.pins}")
        for failure in failures[:20]:
            print(f"MISMATCH {failure}")
        print(f"ACTIVITY {'MATCH' if not failures else 'MISMATCH'}: {len(failures)} pins outside the tolerance")

    # Power by pin group
    print("\nPOWER BY PIN GROUP, COUNTED (mW)")
    results = {}
    rows = []
    for name, count in counts.items():
        seconds = count.end_ns * 1e-9
        groups = {group: count.energy[group] / seconds * 1e3 for group in GROUP_ORDER}
        leakage = count.cell.leakage_w * 1e3
        own_rates = {pin: count.toggles[pin] / seconds for pin in count.cell.pins}
        own_highs = {pin: count.high_edges[pin] / count.edges[pin.split("_", 1)[0]] for pin in count.cell.pins}
        own_replica = independent_power(count.cell, own_rates, own_highs)
        result = {"cell": count.cell.name, "groups_mw": groups, "leakage_mw": leakage,
                  "internal_mw": sum(groups.values()), "states": count.states, "edges": dict(count.edges),
                  "independent_own_groups_mw": {group: own_replica[group] * 1e3 for group in GROUP_ORDER},
                  "independent_own_mw": sum(own_replica.values()) * 1e3}
        if signoff:
            row = signoff["instances"].get(name)
            if row is None:
                raise Failure(f"instances.tsv has no row for {name}")
            rates = {pin: signoff["activity"][f"{name}.{pin}"][0] for pin in count.cell.pins}
            highs = {pin: signoff["activity"][f"{name}.{pin}"][1] for pin in count.cell.pins}
            replica = independent_power(count.cell, rates, highs)
            result["signoff"] = {"internal_mw": row["internal"] * 1e3, "switching_mw": row["switching"] * 1e3,
                                 "leakage_mw": row["leakage"] * 1e3, "total_mw": row["total"] * 1e3,
                                 "independent_groups_mw": {group: replica[group] * 1e3 for group in GROUP_ORDER},
                                 "independent_mw": sum(replica.values()) * 1e3,
                                 "independent_own_activity_mw": sum(own_replica.values()) * 1e3}
            result["total_mw"] = result["internal_mw"] + leakage + row["switching"] * 1e3
            result["difference_mw"] = result["total_mw"] - row["total"] * 1e3
        results[name] = result
        rows.append([name] + [f"{groups[group]:.4f}" for group in GROUP_ORDER] + [f"{leakage:.4f}",
                                                                                  f"{result['internal_mw'] + leakage:.4f}"])
    print(table(["instance"] + GROUP_ORDER + ["leakage", "internal+leakage"], rows))

    if signoff:
        print("\nSIGN-OFF'S METHOD REPEATED (mW): each pin independent, sign-off's activity")
        rows = []
        for name, result in results.items():
            own = result["signoff"]
            rows.append([name, f"{own['independent_mw']:.4f}", f"{own['internal_mw']:.4f}",
                         f"{own['independent_mw'] - own['internal_mw']:+.6f}", f"{own['independent_own_activity_mw']:.4f}",
                         f"{own['independent_groups_mw']['clock']:.4f}", f"{result['groups_mw']['clock']:.4f}"])
        print(table(["instance", "independent", "instances.tsv internal", "difference", "independent, own activity",
                     "clock, independent", "clock, counted"], rows))

        print("\nCOUNT AGAINST SIGN-OFF (mW): count = counted internal + Liberty leakage + sign-off's switching")
        rows = []
        excess = defaultdict(float)
        instances_of = Counter()
        for name, result in results.items():
            own = result["signoff"]
            rows.append([name, result["cell"], f"{result['internal_mw']:.4f}", f"{own['switching_mw']:.4f}",
                         f"{result['leakage_mw']:.4f}", f"{result['total_mw']:.4f}", f"{own['total_mw']:.4f}",
                         f"{result['difference_mw']:+.4f}"])
            excess[result["cell"]] += max(0.0, result["difference_mw"])
            instances_of[result["cell"]] += 1
        print(table(["instance", "cell", "internal", "switching", "leakage", "count", "sign-off", "difference"], rows))
        total = sum(result["difference_mw"] for result in results.values())
        print(f"all macros: count {sum(r['total_mw'] for r in results.values()):.4f} mW, "
              f"sign-off {sum(r['signoff']['total_mw'] for r in results.values()):.4f} mW, difference {total:+.4f} mW")
        print("\nMACRO_MW: sum of the positive differences over the instances of each macro, "
              "because sign-off adds macro_mw to every instance")
        macro_mw = {}
        for cell_name in sorted(excess):
            macro_mw[cell_name] = excess[cell_name] / instances_of[cell_name]
            print(f"macro_mw.{cell_name} = {macro_mw[cell_name]:.4f}    "
                  f"# {excess[cell_name]:.4f} mW over {instances_of[cell_name]} instances")
        if arguments.json:
            json.dump({"label": arguments.label, "log": arguments.log, "liberty": liberty_files,
                       "signoff": arguments.signoff, "signoff_power_mw": signoff["power_mw"],
                       "instances": results, "macro_mw": macro_mw, "activity_failures": failures},
                      open(arguments.json, "w"), indent=1)
    else:
        # Without sign-off results, sign-off's method is repeated on the
        # simulated activity. The output nets' switching is left out on both
        # sides, as it cancels in the difference.
        print("\nSIGN-OFF'S METHOD ON THE COUNT'S ACTIVITY (mW): each pin independent, no switching")
        rows = []
        excess = defaultdict(float)
        instances_of = Counter()
        for name, result in results.items():
            counted = result["internal_mw"] + result["leakage_mw"]
            independent = result["independent_own_mw"] + result["leakage_mw"]
            rows.append([name, result["cell"], f"{result['independent_own_groups_mw']['clock']:.4f}",
                         f"{result['groups_mw']['clock']:.4f}", f"{independent:.4f}", f"{counted:.4f}",
                         f"{counted - independent:+.4f}"])
            excess[result["cell"]] += max(0.0, counted - independent)
            instances_of[result["cell"]] += 1
        print(table(["instance", "cell", "clock, independent", "clock, counted", "independent", "count",
                     "difference"], rows))
        print("\nMACRO_MW ESTIMATE: the same sum, until sign-off's results replace it")
        estimate = {}
        for cell_name in sorted(excess):
            estimate[cell_name] = excess[cell_name] / instances_of[cell_name]
            print(f"macro_mw.{cell_name} = {estimate[cell_name]:.4f}    "
                  f"# {excess[cell_name]:.4f} mW over {instances_of[cell_name]} instances")
        if arguments.json:
            json.dump({"label": arguments.label, "log": arguments.log, "liberty": liberty_files,
                       "instances": results, "macro_mw_estimate": estimate}, open(arguments.json, "w"), indent=1)

    if failures:
        raise Failure(f"the simulated activity differs from sign-off's on {len(failures)} pins, "
                      f"so the count is not of sign-off's run")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"MACRO STATES FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
