#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
DATA_CHECKS = {"setup", "hold", "setuphold"}
RULES = ["a", "b", "c", "d", "e", "f"]
RESETS = {"clk": ("rst_n", "release_clk"), "fb_clk": ("fb_rst_n", "release_fb_clk")}

# The FIFO's core-domain read registers, and the core domain's view of the feedback reset.
# read_tag is left out: it steers the capture unit's feedback count and state.
READ_SIDE = re.compile(r"^u_fb_fifo\.read_data\[\d+\]")
FEEDBACK_SEEN = "fb_running"


class Unjudged(Exception):
    pass


def plain(instance, scope):
    if not instance.startswith(scope):
        raise Unjudged(f"violation outside the netlist: {instance}")
    name = instance[len(scope):].strip()
    return name[1:] if name.startswith("\\") else name


def read_exemptions(path):
    exempt = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["instance", "checks", "reason"]:
        raise Unjudged(f"{path}: not an exemption list")
    for row in rows[1:]:
        if len(row) != 3:
            raise Unjudged(f"{path}: unparsed row {row}")
        checks = set(row[1].split(","))
        rule = "a" if checks == {"setup", "hold"} else "b" if checks == {"recovery", "removal"} else None
        if rule is None:
            raise Unjudged(f"{path}: checks {row[1]} belong to no rule")
        exempt[row[0]] = (rule, checks)
    return exempt


def read_registers(path):
    registers, memories, gates = {}, {}, {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["index", "instance", "kind", "reset_pin_net", "domain", "wire_rise_ps", "wire_fall_ps"]:
        raise Unjudged(f"{path}: not a register map")
    for row in rows[1:]:
        if len(row) != 7:
            raise Unjudged(f"{path}: unparsed row {row}")
        if row[4] not in ("-", "none", *RESETS):
            raise Unjudged(f"{path}: unknown domain in {row}")
        if row[2] == "register":
            try:
                registers[row[1]] = (row[3], float(row[5]), float(row[6]), row[4])
            except ValueError:
                raise Unjudged(f"{path}: unparsed row {row}")
        elif row[2] == "memory":
            memories[row[1]] = row[4]
        elif row[2] == "gate":
            gates[row[1]] = row[4]
        else:
            raise Unjudged(f"{path}: unknown kind {row[2]}")
    return registers, memories, gates


def read_trace(path):
    changes = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or words[2] not in ("0", "1", "x", "z"):
                raise Unjudged(f"{path}:{number}: unparsed line {line.rstrip()}")
            changes[words[1]].append((float(words[0]), words[2]))
    for label in changes:
        changes[label].sort(key=lambda change: change[0])
    return changes


def pin_changes(changes, register, cache):
    """The RESET_B pin: its net's changes, each late by the wire's rise or fall delay."""
    if register not in cache:
        net, rise, fall, _domain = register
        shifted = [(time + (rise if value == "1" else fall if value == "0" else max(rise, fall)), value)
                   for time, value in changes.get(net, [])]
        cache[register] = sorted(shifted, key=lambda change: change[0])
    return cache[register]


def low_at(changes, time):
    """Low just before the time or just after every change at it."""
    times = [change[0] for change in changes]
    before = bisect.bisect_left(times, time)
    after = bisect.bisect_right(times, time)
    value_before = changes[before - 1][1] if before > 0 else "x"
    value_after = changes[after - 1][1] if after > 0 else "x"
    return value_before == "0" or value_after == "0"


def last_change(changes, time):
    times = [change[0] for change in changes]
    after = bisect.bisect_right(times, time)
    if after == 0:
        return "none"
    moment, value = changes[after - 1]
    return f"to {value} at {moment / 1000.0:.3f} ns"


def next_change(changes, time):
    times = [change[0] for change in changes]
    after = bisect.bisect_right(times, time)
    if after == len(changes):
        return "none"
    moment, value = changes[after]
    return f"to {value} at {moment / 1000.0:.3f} ns"


def reset_windows(changes, domain):
    port, release = RESETS[domain]
    windows = []
    releases = [time for time, value in changes.get(release, []) if value == "1"]
    for time, value in changes.get(port, []):
        if value != "0":
            continue
        later = [moment for moment in releases if moment > time]
        windows.append((time, later[0] if later else math.inf))
    return windows


def last_fall(changes, time):
    """The last fall at or before the time, and the rise after it."""
    falls = [moment for moment, value in changes if value == "0" and moment <= time]
    if not falls:
        return None, None
    rises = [moment for moment, value in changes if value == "1" and moment > falls[-1]]
    return falls[-1], rises[0] if rises else math.inf


def own_reset_window(changes, pin, register, edge, event):
    """Rule c, widened: from the port's fall to the pin's own fall, if the pin falls in that assertion.

    The window runs on to the pin's rise; the part where the pin is low is rule c proper."""
    port = RESETS[register[3]][0] if register[3] in RESETS else None
    if port is None:
        return None
    start, _rise = last_fall(changes.get(port, []), min(edge, event))
    if start is None:
        return None
    later_falls = [moment for moment, value in changes[port] if value == "0" and moment > start]
    next_port_fall = later_falls[0] if later_falls else math.inf
    pin_falls = [moment for moment, value in pin if value == "0" and start <= moment < next_port_fall]
    if not pin_falls:
        return None
    pin_rises = [moment for moment, value in pin if value == "1" and moment > pin_falls[0]]
    end = pin_rises[0] if pin_rises else math.inf
    if edge < pin_falls[0] and max(edge, event) < end:
        return start, end
    return None


def read_side_window(changes, period, edge, event):
    """Rule e: from the fall of fb_rst_n to the first core edge at which the read side takes its clear."""
    start, _rise = last_fall(changes.get("fb_rst_n", []), min(edge, event))
    if start is None:
        return None
    if FEEDBACK_SEEN not in changes:
        raise Unjudged(f"a read register fails after fb_rst_n falls, and the trace holds no change of {FEEDBACK_SEEN}")
    # a read side already held clear gets no window
    seen = changes[FEEDBACK_SEEN]
    falls = [moment for moment, value in seen if value == "0" and moment >= start]
    if low_at(seen, start) or not falls:
        return None
    end = falls[0] + period
    if max(edge, event) <= end:
        return start, end
    return None


def gate_window(windows, edge, event):
    """Rule f: from the fall of the gate's domain's reset port to that domain's synchronized release."""
    for start, end in windows:
        if start <= min(edge, event) and max(edge, event) <= end:
            return start, end
    return None


def read_limits(path, wanted):
    """Setup and hold limits in ps of each data pin of the wanted instances."""
    limits = defaultdict(lambda: defaultdict(set))
    if not wanted or not path:
        return limits
    check = re.compile(r"\((SETUP|HOLD)\s+\((?:posedge|negedge)\s+(\w+)\)\s+\(posedge CLK\)\s+\(([-\d.]+):")
    current = None
    with open(path) as handle:
        for line in handle:
            if "(INSTANCE" in line:
                name = line.split("(INSTANCE", 1)[1].strip().rstrip(")").replace("\\", "")
                current = name if name in wanted else None
            elif current:
                match = check.search(line)
                if match:
                    limits[current][match.group(1).lower()].add((abs(float(match.group(3))) * 1000.0, match.group(2)))
    return limits


def data_pin(limits, instance, check, limit):
    pins = sorted({pin for value, pin in limits.get(instance, {}).get(check, set()) if abs(value - abs(float(limit))) <= 1.0})
    return "|".join(pins) if pins else "unknown"


def judge(arguments):
    for path in (arguments.tchk, arguments.exemptions, arguments.registers, arguments.trace):
        if not os.path.exists(path):
            raise Unjudged(f"missing {path}")
    exempt = read_exemptions(arguments.exemptions)
    registers, memories, gates = read_registers(arguments.registers)
    changes = read_trace(arguments.trace)
    for domain, (port, release) in RESETS.items():
        if port not in changes:
            raise Unjudged(f"the trace holds no change of {port}")
    windows = {domain: reset_windows(changes, domain) for domain in RESETS}

    excused = Counter()
    parts = []
    pins = {}
    faults = []
    windows_used = []
    total = 0
    with open(arguments.tchk) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            raise Unjudged(f"{arguments.tchk}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise Unjudged(f"{arguments.tchk}:{number}: unparsed row {row}")
            record = dict(zip(COLUMNS, row))
            try:
                time = float(record["t"])
                for column in ("t_ref", "t_event", "limit", "short_by"):
                    float(record[column])
            except ValueError:
                raise Unjudged(f"{arguments.tchk}:{number}: unparsed row {row}")
            total += 1
            instance = plain(record["instance"], arguments.scope)
            check = record["check"].lstrip("$")
            clock_edge = float(record["t_ref"])
            event = float(record["t_event"])

            # Crossings
            # Rule b is kept for the feedback reset synchronizer only, because no run leaves a recovery or
            # removal row on the core one's stages any more.
            if instance in exempt and check in exempt[instance][1] | ({"setuphold"} if exempt[instance][0] == "a"
                                                                       else {"recrem"}):
                rule = exempt[instance][0]
                domain = registers.get(instance, ("", 0, 0, "-"))[3]
                if rule == "a" or domain == "fb_clk":
                    excused[rule] += 1
                    parts.append((rule, domain, row))
                    continue

            # Register in its own reset, at the clock edge of the check
            if check in DATA_CHECKS and instance in registers:
                pin = pin_changes(changes, registers[instance], pins)
                if low_at(pin, clock_edge):
                    excused["c"] += 1
                    parts.append(("c", registers[instance][3], row))
                    continue
                window = own_reset_window(changes, pin, registers[instance], clock_edge, event)
                if window:
                    excused["c+"] += 1
                    windows_used.append(("c+", window, row))
                    parts.append(("c+", registers[instance][3], row))
                    continue

            # FIFO read register while the feedback reset clears the words
            if "e" in arguments.rules and check in DATA_CHECKS and instance in registers and READ_SIDE.match(instance):
                window = read_side_window(changes, arguments.period_ns * 1000.0, clock_edge, event)
                if window:
                    excused["e"] += 1
                    windows_used.append(("e", window, row))
                    parts.append(("e", registers[instance][3], row))
                    continue

            # Clock gate while its domain is in reset
            if check in DATA_CHECKS and gates.get(instance) in RESETS:
                window = gate_window(windows[gates[instance]], clock_edge, event)
                if window:
                    excused["f"] += 1
                    windows_used.append(("f", window, row))
                    parts.append(("f", gates[instance], row))
                    continue

            # Memory across a core reset
            # Every SRAM is clocked by clk, so a memory of another domain is never excused.
            if memories.get(instance) == "clk":
                if any(start <= time <= end for start, end in windows["clk"]):
                    excused["d"] += 1
                    parts.append(("d", "clk", row))
                    continue

            state = ""
            if instance in registers:
                pin = pin_changes(changes, registers[instance], pins)
                state = (f" RESET_B {'low' if low_at(pin, clock_edge) else 'not low'} at the clock edge, "
                         f"last change {last_change(pin, clock_edge)}, next {next_change(pin, clock_edge)}")
            faults.append((instance, check, record, time, state))

    # Data pin of each unexcused setup or hold, told by its limit in the delay file
    limits = read_limits(arguments.sdf, {instance for instance, check, *_ in faults if check in DATA_CHECKS})
    lines = []
    for instance, check, record, time, state in faults:
        pin = f" pin {data_pin(limits, instance, check, record['limit'])}" if check in ("setup", "hold") else ""
        lines.append(f"{time / 1000.0:.3f} ns {instance} ({record['cell']}) {check}{pin} "
                     f"ref {float(record['t_ref']) / 1000.0:.3f} ns event {float(record['t_event']) / 1000.0:.3f} ns "
                     f"limit {record['limit']} ps short by {record['short_by']} ps{state}")
    return total, excused, lines, windows_used, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tchk", required=True)
    parser.add_argument("--exemptions", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--sdf", help="the run's delay file, to name the data pin of an unexcused check")
    parser.add_argument("--period-ns", type=float, required=True, help="the clk period, for the end of rule e")
    parser.add_argument("--scope", default="dpd_tb.dut.u_net.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", help="each violation excused under c (widened), e or f, with its window")
    parser.add_argument("--parts", help="each excused violation with its rule and its cell's domain")
    parser.add_argument("--rules", default="".join(RULES), help="the reset rules that may excuse, of c to f")
    arguments = parser.parse_args()
    if not set(arguments.rules) <= set(RULES) or not {"c", "d", "f"} <= set(arguments.rules):
        parser.error(f"--rules {arguments.rules}: only rule e may be left out")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)

    try:
        total, excused, faults, windows_used, parts = judge(arguments)
    except (Unjudged, OSError, StopIteration) as error:
        with open(arguments.out, "w") as handle:
            handle.write(f"JUDGE FAIL unjudged: {error}\n")
        print(f"JUDGE FAIL unjudged: {error}")
        sys.exit(1)

    if arguments.windows:
        with open(arguments.windows, "w") as handle:
            handle.write("\t".join(["rule", "window_start", "window_end"] + COLUMNS) + "\n")
            for rule, (start, end), row in windows_used:
                handle.write("\t".join([rule, f"{start:.0f}", f"{end:.0f}"] + row) + "\n")

    if arguments.parts:
        with open(arguments.parts, "w") as handle:
            handle.write("\t".join(["rule", "domain"] + COLUMNS) + "\n")
            for rule, domain, row in parts:
                handle.write("\t".join([rule, domain] + row) + "\n")

    # c in two parts: own RESET_B low, and from the port's fall to that pin's fall
    counts = " ".join(f"{rule}={excused[rule]}" + (f"+{excused['c+']}" if rule == "c" else "") for rule in RULES)
    verdict = "PASS" if not faults else "FAIL"
    lines = [f"JUDGE {verdict} violations={total} excused {counts} unexcused={len(faults)}"
             + ("" if "e" in arguments.rules else " rule e off")]
    lines += [f"UNEXCUSED {fault}" for fault in faults]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:21]))
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
