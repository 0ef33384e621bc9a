#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys

SIMULATORS = ("verilator", "four-state")
VIEWS = ("rtl", "netlist")


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# RUN PLAN
def plan(arguments):
    design = json.load(open(arguments.design))
    bench = design.get("bench") or {}
    runs = [entry.strip() for entry in bench.get("plusargs") or [] if entry.strip()][: arguments.limit]
    if not runs:
        sys.exit(f"{arguments.design} lists no bench runs")
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        sys.exit(f"{arguments.design} gives no period for its first clock")

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "runs.txt").write_text("".join(run + "\n" for run in runs))
    (folder / "defines.f").write_text("".join("-D" + name + "\n" for name in bench.get("defines") or []))
    (folder / "period").write_text(f"{clocks[0]['period_ns']}\n")
    (folder / "top").write_text(design["top"] + "\n")
    (folder / "rtl.f").write_text("".join(name + "\n" for name in design["files"]))
    missing = [name for name in design["files"] if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"{arguments.design} names missing files: {' '.join(missing)}")

    # A changed input gives a new plan, which rebuilds and reruns the level.
    inputs = design["files"] + arguments.netlist
    (folder / "inputs.sha256").write_text(
        "".join(f"{hashlib.sha256(open(name, 'rb').read()).hexdigest()}  {name}\n" for name in inputs))


# SUMMARY
def read_results(path):
    results = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        match = re.match(r"^(PASS|FAIL) (\S+) ([\d.]+)s(?: \((.*)\))?", line)
        if match:
            results[match.group(2)] = (match.group(1), float(match.group(3)), match.group(4) or "")
    return results


def summary(arguments):
    root = pathlib.Path(arguments.dir)
    rows = []
    failures = []
    faults = 0
    for level in arguments.levels.split():
        plan_file = root / level / "plan" / "runs.txt"
        runs = [run_name(line) for line in plan_file.read_text().splitlines()] if plan_file.is_file() else []
        for view in VIEWS:
            for simulator in SIMULATORS:
                results = read_results(root / level / view / simulator / "results.txt")
                if not runs:
                    rows.append((level, view, simulator, "no plan", "", ""))
                    faults += 1
                    continue
                if not results:
                    rows.append((level, view, simulator, "not run", "", ""))
                    faults += 1
                    continue
                passed = sum(1 for run in runs if results.get(run, ("",))[0] == "PASS")
                seconds = [results[run][1] for run in runs if run in results]
                for run in runs:
                    verdict, _, reason = results.get(run, ("FAIL", 0.0, "not run"))
                    if verdict != "PASS":
                        failures.append(f"{level} {view} {simulator} {run}: {reason}")
                        faults += 1
                rows.append((level, view, simulator, f"{passed} of {len(runs)}",
                             f"{sum(seconds):.0f}", f"{max(seconds):.1f}" if seconds else ""))

    print(f"{'level':<9}{'view':<9}{'simulator':<12}{'passed':<10}{'runs s':>8}{'longest s':>11}")
    for level, view, simulator, passed, total, longest in rows:
        print(f"{level:<9}{view:<9}{simulator:<12}{passed:<10}{total:>8}{longest:>11}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"bench-rerun: {faults} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--design", required=True)
    plan_parser.add_argument("--out", required=True)
    plan_parser.add_argument("--limit", type=int, default=12)
    plan_parser.add_argument("--netlist", action="append", default=[])
    summary_parser = commands.add_parser("summary")
    summary_parser.add_argument("--dir", required=True)
    summary_parser.add_argument("--levels", required=True)
    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
        return 0
    return summary(arguments)


if __name__ == "__main__":
    sys.exit(main())
