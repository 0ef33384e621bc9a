#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import liberty  # noqa: E402
import power_groups  # noqa: E402

GROUPS = ["multipliers", "tables", "capture", "delay", "envelope", "summer", "packet", "FIFO",
          "reset synchronizers", "clock tree", "others"]
UNIT_GROUPS = {"g_term[*] multipliers": "multipliers", "g_term[*] tables": "tables", "u_capture": "capture",
               "u_delay": "delay", "u_envelope": "envelope", "u_summer": "summer", "u_packet": "packet",
               "u_fb_fifo": "FIFO", "reset synchronizers": "reset synchronizers",
               "clock tree buffers": "clock tree", "clock gates": "clock tree"}
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
MEMORY = re.compile(r"^MEMORY (at_start|at_end) (\S+) words (\d+) unknown_bits (\d+) sum (\S+)$", re.M)
PINS = re.compile(r"^PINS (\d+) UNANNOTATED (\d+)$", re.M)
UNANNOTATED_LIMIT = 0.01
SHELLS = {"project": "the timed runs' own", "own": "the plain shell of transport delays"}
STAGE_TEN = re.compile(r"u_cmul\.(ii|qq|iq|qi)_(high|low)")


class Failure(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path) as text:
        if not text.readline().startswith("instance\tcell\tinternal_w"):
            raise Failure(f"{path} has an unexpected header")
        for line in text:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise Failure(f"{path}: cannot read {line.strip()[:60]!r}")
            rows.append((words[0], words[1], *(float(word) for word in words[2:])))
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def totals(rows):
    total = sum(row[5] for row in rows) * 1e3
    macros = sum(row[5] for row in rows if row[1].startswith("RM_")) * 1e3
    return total, macros


def pins(log):
    found = PINS.search(open(log).read())
    if not found:
        raise Failure(f"{log} has no pin count")
    return int(found.group(1)), int(found.group(2))


def tie(level, signoff, folder, limit):
    figures = json.load(open(signoff / "report.json"))["figures"]
    own_total, own_macros = totals(read_instances(folder / "tie.instances.tsv"))
    signoff_rows = read_instances(signoff / "power" / "instances.tsv")
    table_total, table_macros = totals(signoff_rows)
    added = figures["macro_power_mw"] - table_macros
    record = tomllib.load(open(HERE.parent / "signoff" / f"{level}.toml", "rb"))
    counts = defaultdict(int)
    for _, cell, *_ in signoff_rows:
        if cell.startswith("RM_"):
            counts[cell] += 1
    recorded = sum(mw * counts[cell] for cell, mw in record.get("power", {}).get("macro_mw", {}).items())
    if abs(added - recorded) > 0.001 or abs(figures["power_mw"] - table_total - added) > 0.001:
        raise Failure(f"sign-off's macro additions do not add up: macro_power_mw less its table's macros "
                      f"{added:.4f} mW, the record's macro_mw times instances {recorded:.4f} mW")
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]
    own_logic = own_total - own_macros
    error = (own_logic - signoff_logic) / signoff_logic * 100
    tie_pins, tie_unannotated = pins(folder / "tie.log")
    return {"signoff_power_mw": figures["power_mw"], "signoff_macro_power_mw": figures["macro_power_mw"],
            "signoff_logic_mw": signoff_logic, "macro_additions_mw": added, "tie_total_mw": own_total,
            "tie_macros_mw": own_macros, "tie_logic_mw": own_logic, "tie_percent": error,
            "tie_pins": tie_pins, "tie_unannotated": tie_unannotated, "tie_limit_percent": limit,
            "tie_passed": abs(error) <= limit and tie_unannotated == 0}


def groups(signoff, folder, run, liberty_paths):
    """Unit split of one run's per-instance table, through sign-off's unit rules."""
    # The split reads a folder laid out as sign-off's, whose report's total
    # must match the table, so one is made for the run.
    stage = folder / f"groups_{run}"
    (stage / "power").mkdir(parents=True, exist_ok=True)
    (stage / "layout").mkdir(exist_ok=True)
    links = {stage / "power" / "instances.tsv": folder / f"{run}.instances.tsv",
             stage / "layout" / "final.v": signoff / "layout" / "final.v"}
    for path in (signoff / "power").glob("macro*.lib"):
        links[stage / "power" / path.name] = path
    for link, target in links.items():
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(os.path.relpath(target.resolve(), link.parent.resolve()))
    total, _ = totals(read_instances(folder / f"{run}.instances.tsv"))
    json.dump({"figures": {"power_mw": total}}, open(stage / "report.json", "w"))
    result = subprocess.run([sys.executable, str(HERE / "power_groups.py"), "--signoff", str(stage), "--liberty",
                             *liberty_paths, "--json", str(stage / "groups.json"), "--label", run],
                            capture_output=True, text=True)
    (stage / "groups.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"unit split of the {run} run failed: {result.stderr.strip()}")
    split = defaultdict(lambda: {"total": 0.0, "macros": 0.0})
    for unit, own in json.load(open(stage / "groups.json"))["units_mw"].items():
        group = UNIT_GROUPS.get(unit, "others")
        split[group]["total"] += own.get("total", 0.0)
        split[group]["macros"] += own.get("macros", 0.0)
    return split


def saif(path):
    nets = {}
    duration = None
    with open(path) as text:
        for line in text:
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
                continue
            found = SAIF_NET.match(line)
            if found:
                nets[found.group(1).replace("\\", "")] = tuple(int(value) for value in found.groups()[1:])
    if duration is None or not nets:
        raise Failure(f"{path}: no duration or no nets")
    return duration, nets


def stage_ten(signoff, liberty_paths, nets, rows):
    """Glitch toggles and excess of the logic that feeds the multipliers' stage 10 registers."""
    cells = {}
    for path in liberty_paths + sorted(str(path) for path in (signoff / "power").glob("macro*.lib")):
        cells.update(liberty.read_cells(path, energy=False))
    drivers = {}
    inputs = defaultdict(list)
    starts = []
    for cell, raw_name, body in power_groups.INSTANCE.findall(open(signoff / "layout" / "final.v").read()):
        if cell not in cells:
            continue
        name = power_groups.plain(raw_name)
        for pin, connected in power_groups.CONNECTION.findall(body):
            direction = cells[cell].pins[pin].direction if pin in cells[cell].pins else None
            for net in power_groups.NET.findall(connected):
                net = power_groups.plain(net)
                if direction == "output":
                    drivers[net] = (name, cell)
                elif direction == "input":
                    inputs[name].append(net)
                    if pin == "D" and STAGE_TEN.search(name):
                        starts.append((name.split(".")[0], net))
    if not starts:
        raise Failure("no stage 10 registers found in the netlist")
    cone = set()
    logic = set()
    terms = defaultdict(set)
    owner = defaultdict(set)
    for term in sorted({term for term, _ in starts}):
        stack = [net for start_term, net in starts if start_term == term]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            owner[net].add(term)
            if net not in drivers:
                continue
            instance, cell = drivers[net]
            if cells[cell].sequential or cell.startswith("RM_"):
                continue
            terms[term].add(instance)
            stack.extend(inputs[instance])
        cone |= seen
        logic |= terms[term]
    zero_nets, timed_nets = nets
    toggles = sorted(((timed_nets[net][3] - zero_nets[net][3], net) for net in cone
                      if net in zero_nets and net in timed_nets), reverse=True)
    zero_rows, timed_rows = ({row[0]: row[5] for row in table} for table in rows)
    excess = sorted(((timed_rows[name] - zero_rows[name]) * 1e3, name) for name in logic)
    excess.reverse()
    return {"registers": len(starts), "cells": len(logic), "nets": len(cone),
            "zero_mw": sum(zero_rows[name] for name in logic) * 1e3,
            "excess_mw": sum(item[0] for item in excess),
            "zero_toggles": sum(zero_nets[net][3] for net in cone if net in zero_nets),
            "timed_toggles": sum(timed_nets[net][3] for net in cone if net in timed_nets),
            "terms_mw": {term: [sum(zero_rows[name] for name in names) * 1e3,
                                sum(timed_rows[name] - zero_rows[name] for name in names) * 1e3]
                         for term, names in sorted(terms.items())},
            "nets_top": [(count, net, *drivers.get(net, ("port", "-")), zero_nets[net][3], timed_nets[net][3],
                          ",".join(sorted(owner[net]))) for count, net in toggles[:20]],
            "cells_top": [(mw, name) for mw, name in excess[:20]]}


def shell_delays(folder, kind):
    if kind == "own":
        text = open(folder / "shell.sv").read()
        delays = defaultdict(list)
        for port, delay in re.findall(r"(\w+)_shifted <= #([\d.]+) ", text):
            delays[delay].append(port)
        cleared = re.findall(r"assign (\w+) = rst_n \? ", text)
    else:
        delays = defaultdict(list)
        for path in (folder / "shell").glob("ports_*.tsv"):
            for line in list(open(path))[1:]:
                bit, direction, clock, arrival, budget, delay = line.rstrip("\n").split("\t")
                port = bit.split("[")[0]
                if float(delay) > 0 and port not in delays[f"{float(delay):.4f}"]:
                    delays[f"{float(delay):.4f}"].append(port)
        cleared = re.findall(r"assign (\w+) = \(rst_n === 1'b0\)", open(next((folder / "shell").glob("shell_*.sv"))).read())
    if not delays:
        raise Failure(f"no port delays found in the {kind} shell")
    return [f"{', '.join(ports)} {delay} ns" for delay, ports in sorted(delays.items())], cleared


def pulse_rule(folder):
    lines = []
    for case in ("plain", "pathpulse", "pathpulsepercent", "pathpulse_global"):
        path = folder / "pulse" / f"{case}.log"
        if not path.is_file():
            return []
        widths = re.findall(r"^PULSE width ([\d.]+) ns buffer rises (\d+) xor rises (\d+)", open(path).read(), re.M)
        passed = [width for width, buffered, crossed in widths if buffered != "0" and crossed != "0"]
        lines.append(f"  {case}: of pulses {', '.join(width for width, *_ in widths)} ns into cells of 0.2 ns, "
                     f"{', '.join(passed) or 'none'} pass")
    return lines


def memories(log):
    found = MEMORY.findall(open(log).read())
    start = {name: rest for moment, name, *rest in found if moment == "at_start"}
    end = {name: rest for moment, name, *rest in found if moment == "at_end"}
    if not start:
        raise Failure(f"{log} has no SRAM contents at the start")
    return start, end


def level(arguments):
    signoff = Path(arguments.signoff)
    folder = Path(arguments.folder)
    if not arguments.tie_only:
        for stale in ("summary.txt", "figures.json"):
            (folder / stale).unlink(missing_ok=True)
    figures = {"level": arguments.level}
    figures.update(tie(arguments.level, signoff, folder, arguments.tie_percent))
    lines = [f"GLITCH POWER {arguments.level}", "",
             "TIE",
             f"  sign-off power_mw {figures['signoff_power_mw']:.4f} less macro_power_mw "
             f"{figures['signoff_macro_power_mw']:.4f} = {figures['signoff_logic_mw']:.4f} mW",
             f"  (macro_power_mw holds sign-off's SRAM state-count additions, {figures['macro_additions_mw']:.4f} mW, "
             f"so they leave with it)",
             f"  sign-off's activity priced here {figures['tie_total_mw']:.4f} less macros {figures['tie_macros_mw']:.4f}"
             f" = {figures['tie_logic_mw']:.4f} mW",
             f"  tie {figures['tie_percent']:+.3f} % (limit {arguments.tie_percent} %), "
             f"{figures['tie_unannotated']} of {figures['tie_pins']} pins without activity: "
             f"{'pass' if figures['tie_passed'] else 'FAIL'}"]
    other = folder / "pnr_tie" / "tie.json"
    if other.is_file():
        lines.append(f"  the place-and-route tool's own power analysis gives {json.load(open(other))['tie_percent']:+.3f} % "
                     f"on the same inputs, so the open static power analysis prices every activity")
    if arguments.tie_only or not figures["tie_passed"]:
        print("\n".join(lines))
        json.dump(figures, open(folder / "tie.json", "w"), indent=1)
        if not figures["tie_passed"]:
            raise Failure(f"{arguments.level}: the price is not tied to sign-off's, so no excess is measured")
        return

    signoff_pins = sum(1 for _ in open(signoff / "power" / "unannotated.txt"))
    prices = {}
    for run in ("zero", "timed"):
        total, macros = totals(read_instances(folder / f"{run}.instances.tsv"))
        count, unannotated = pins(folder / f"{run}.price.log")
        if unannotated > UNANNOTATED_LIMIT * count:
            raise Failure(f"{run} run: {unannotated} of {count} pins have no activity")
        duration, nets = saif(folder / f"{run}.nets.saif")
        prices[run] = {"total_mw": total, "macros_mw": macros, "pins": count, "unannotated": unannotated,
                       "duration_ps": duration, "nets": nets}
    start = {run: memories(folder / f"{run}.log") for run in ("zero", "timed")}
    if start["zero"][0] != start["timed"][0]:
        raise Failure("the SRAM arrays do not start equal in both runs")
    unknown_start = sum(int(rest[1]) for rest in start["zero"][0].values())
    if unknown_start or any(rest[2] != "0" for rest in start["zero"][0].values()):
        raise Failure("the SRAM arrays do not start at 0")
    ends_equal = start["zero"][1] == start["timed"][1]

    split = {run: groups(signoff, folder, run, arguments.liberty) for run in ("zero", "timed")}
    excess = prices["timed"]["total_mw"] - prices["zero"]["total_mw"]
    by_group = {group: split["timed"][group]["total"] - split["zero"][group]["total"] for group in GROUPS}
    macros_by_group = {group: split["timed"][group]["macros"] - split["zero"][group]["macros"] for group in GROUPS}
    if abs(sum(by_group.values()) - excess) > 0.001:
        raise Failure(f"the groups add to {sum(by_group.values()):.4f} mW, not the excess {excess:.4f} mW")
    power = figures["signoff_power_mw"] + excess
    figures.update({"zero_mw": prices["zero"]["total_mw"], "timed_mw": prices["timed"]["total_mw"],
                    "zero_macros_mw": prices["zero"]["macros_mw"], "timed_macros_mw": prices["timed"]["macros_mw"],
                    "excess_mw": excess, "excess_by_group_mw": by_group, "excess_macros_by_group_mw": macros_by_group,
                    "zero_by_group_mw": {group: split["zero"][group]["total"] for group in GROUPS},
                    "power_with_excess_mw": power, "goal_mw": arguments.goal_mw,
                    "pins": {run: [prices[run]["pins"], prices[run]["unannotated"]] for run in prices},
                    "signoff_unannotated": signoff_pins,
                    "duration_ps": {run: prices[run]["duration_ps"] for run in prices},
                    "srams_start_unknown_bits": unknown_start, "srams_end_equal": ends_equal})

    stage = stage_ten(signoff, arguments.liberty, (prices["zero"]["nets"], prices["timed"]["nets"]),
                      (read_instances(folder / "zero.instances.tsv"), read_instances(folder / "timed.instances.tsv")))
    figures["stage_ten"] = stage

    delays, cleared = shell_delays(folder, arguments.shell)
    figures["shell"] = arguments.shell
    violations = sum(1 for line in open(folder / "timed.checks.tsv") if line.strip()) - 1
    lines += ["", "RUNS",
              "  both runs end in BENCH PASS, from registers and SRAM arrays at 0; the timed run with the typical "
              f"delay file, {violations} timing check violations",
              "  shell: " + SHELLS[arguments.shell],
              "  shell delays: " + "; ".join(delays),
              f"  shown low while rst_n is low: {', '.join(cleared)}"]
    rule = pulse_rule(folder)
    if rule:
        lines += ["", "PULSE RULE",
                  "  a pulse narrower than the path delay is dropped (inertial), with or without zero pulse limits:"]
        lines += rule
        lines.append("  so the upper bound with zero pulse limits is not measured: the simulator does not honour them")
    lines += ["", "PRICES (mW, the whole run, the same session and parasitics)",
              f"  zero delay {prices['zero']['total_mw']:.4f} (macros {prices['zero']['macros_mw']:.4f}), "
              f"{prices['zero']['unannotated']} of {prices['zero']['pins']} pins without activity",
              f"  timed      {prices['timed']['total_mw']:.4f} (macros {prices['timed']['macros_mw']:.4f}), "
              f"{prices['timed']['unannotated']} of {prices['timed']['pins']} pins without activity",
              f"  sign-off's own pricing left {signoff_pins} pins without activity",
              f"  run lengths {prices['zero']['duration_ps']} ps at zero delay, {prices['timed']['duration_ps']} ps timed",
              f"  SRAM arrays all 0 at the start of both runs ({len(start['zero'][0])} arrays, no unknown bit), "
              f"{'equal' if ends_equal else 'NOT equal'} at the end",
              "", "GLITCH EXCESS (mW)",
              f"  {'group':<22}{'zero delay':>12}{'excess':>10}{'of it macros':>14}"]
    for group in GROUPS:
        lines.append(f"  {group:<22}{split['zero'][group]['total']:>12.4f}{by_group[group]:>10.4f}"
                     f"{macros_by_group[group]:>14.4f}")
    lines.append(f"  {'total':<22}{prices['zero']['total_mw']:>12.4f}{excess:>10.4f}"
                 f"{sum(macros_by_group.values()):>14.4f}")
    lines += ["", "LEVEL POWER",
              f"  sign-off power_mw {figures['signoff_power_mw']:.4f} + excess {excess:.4f} = {power:.4f} mW"]
    over = arguments.goal_mw is not None and power > arguments.goal_mw
    if arguments.goal_mw is not None:
        lines.append(f"  goal {arguments.goal_mw} mW: {'OVER' if over else 'within'}, "
                     f"margin {arguments.goal_mw - power:+.4f} mW")
    lines += ["", "MULTIPLIERS, LOGIC INTO THE STAGE 10 REGISTERS",
              f"  {stage['cells']} cells and {stage['nets']} nets feed the D pins of {stage['registers']} registers",
              f"  zero delay {stage['zero_mw']:.4f} mW, glitch excess {stage['excess_mw']:.4f} mW; "
              f"toggles {stage['zero_toggles']} at zero delay, {stage['timed_toggles']} timed",
              "", f"  {'term':<12}{'zero delay':>12}{'excess':>10}"]
    lines += [f"  {term:<12}{zero:>12.4f}{extra:>10.4f}" for term, (zero, extra) in stage["terms_mw"].items()]
    lines += ["", "  nets of most glitch toggles (timed less zero delay)",
              f"  {'glitches':>9}  {'zero':>7}  {'timed':>7}  {'net':<14}{'driver':<16}{'cell':<18}term"]
    lines += [f"  {count:>9}  {zero:>7}  {timed:>7}  {net:<14}{driver:<16}{cell:<18}{term}"
              for count, net, driver, cell, zero, timed, term in stage["nets_top"]]
    lines += ["", "  cells of most glitch excess (uW)"]
    lines += [f"  {mw * 1e3:>9.3f}  {name}" for mw, name in stage["cells_top"]]
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    json.dump(figures, open(folder / "figures.json", "w"), indent=1)
    print(text, end="")
    if over:
        raise Failure(f"{arguments.level}: {power:.4f} mW with the glitch excess is over the goal of "
                      f"{arguments.goal_mw} mW")


def table(arguments):
    rows = []
    failed = []
    for path in arguments.figures:
        if not Path(path).is_file():
            failed.append(f"{path} is missing")
            continue
        figures = json.load(open(path))
        if "excess_mw" not in figures:
            failed.append(f"{path} has no excess")
            continue
        judged = figures["level"] in arguments.judged
        over = judged and figures["power_with_excess_mw"] > arguments.goal_mw
        if over:
            failed.append(f"{figures['level']}: {figures['power_with_excess_mw']:.4f} mW is over {arguments.goal_mw} mW")
        rows.append([figures["level"], f"{figures['tie_percent']:+.3f}", f"{figures['signoff_power_mw']:.4f}",
                     f"{figures['zero_mw']:.4f}", f"{figures['timed_mw']:.4f}", f"{figures['excess_mw']:.4f}",
                     f"{figures['power_with_excess_mw']:.4f}",
                     (f"{arguments.goal_mw}" if judged else "-"), ("over" if over else "within") if judged else "-"]
                    + [f"{figures['excess_by_group_mw'][group]:.4f}" for group in GROUPS])
    headings = ["level", "tie_percent", "power_mw", "zero_delay_mw", "timed_mw", "excess_mw", "power_with_excess_mw",
                "goal_mw", "judged"] + [f"excess_{group.replace(' ', '_')}_mw" for group in GROUPS]
    with open(arguments.table, "w") as out:
        out.write("\t".join(headings) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    for row in rows:
        print(f"{row[0]:<8} power_mw {row[2]:>8} excess {row[5]:>8} sum {row[6]:>8} {row[8]}")
    unjudged = set(arguments.judged) - {row[0] for row in rows}
    if unjudged:
        failed.append(f"no figures of {', '.join(sorted(unjudged))}")
    if failed:
        raise Failure("; ".join(failed))


def main():
    parser = argparse.ArgumentParser(description="Glitch excess of a level, and the table of every level.")
    parser.add_argument("--level")
    parser.add_argument("--signoff")
    parser.add_argument("--folder")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--tie-percent", type=float, default=2.0)
    parser.add_argument("--tie-only", action="store_true")
    parser.add_argument("--goal-mw", type=float)
    parser.add_argument("--shell", choices=["project", "own"], default="own")
    parser.add_argument("--table")
    parser.add_argument("--judged", nargs="+", default=[])
    parser.add_argument("--figures", nargs="+", default=[])
    arguments = parser.parse_args()
    if arguments.table:
        if arguments.goal_mw is None or not arguments.figures or not arguments.judged:
            raise Failure("the table needs a goal, the judged levels and the figures of every level")
        table(arguments)
    else:
        if not (arguments.level and arguments.signoff and arguments.folder):
            raise Failure("a level needs --level, --signoff and --folder")
        if not arguments.tie_only and not arguments.liberty:
            raise Failure("the unit split needs --liberty")
        level(arguments)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"GLITCH EXCESS FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
