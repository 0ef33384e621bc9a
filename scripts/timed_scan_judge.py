#!/usr/bin/env python3
import argparse
import collections
import sys

REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


# EXEMPT CHECKS
# Sign-off's crossing report names every register that takes another domain's
# signal. A reset port entering a reset synchronizer excuses that stage's
# recovery and removal; a synchronized signal excuses the setup and hold of
# the first stage it enters. Nothing else is excused.
def exemptions(path):
    exempt = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["mode", "from", "clock", "to", "clock", "entry"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: can't read the line '{line.strip()}'")
            mode, source, source_clock, target, _, entry = fields
            if mode != "func":
                continue
            kind = entry.split("/")[0]
            if kind == "reset" and source_clock == "asynchronous":
                exempt[target] = ({"recovery", "removal"}, "reset synchronizer stage, reset port at RESET_B")
            elif kind in ("reset", "synchroniser"):
                exempt[target] = ({"setup", "hold"}, f"first synchronizer stage, from {source}")
    return exempt


# The timed runs' own exemption list, where it has been written, names the
# same registers by netlist instance. The two must agree check for check.
def listed_exemptions(path):
    listed = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "checks", "reason"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: can't read the line '{line.strip()}'")
            listed[fields[0].split("$")[0]] = set(fields[1].split(","))
    return listed


def register(instance, scope):
    if not instance.startswith(scope):
        return None
    return instance[len(scope):].split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--exemptions")
    parser.add_argument("--scope", required=True, help="hierarchical prefix of the netlist's instances")
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--fail-line", required=True)
    parser.add_argument("--violations", required=True, help="violations the simulator counted")
    parser.add_argument("--annotation", required=True,
                        help="cells annotated, cells, interconnects unresolved, parse errors")
    args = parser.parse_args()
    problems = []

    exempt = exemptions(args.crossings)
    if not exempt:
        problems.append("the crossing report excuses no register")
    if args.exemptions:
        listed = listed_exemptions(args.exemptions)
        derived = {name: checks for name, (checks, _) in exempt.items()}
        differing = sorted(name for name in set(listed) | set(derived) if listed.get(name) != derived.get(name))
        if differing:
            problems.append(f"{args.exemptions} and the crossing report differ on {len(differing)} registers, "
                            f"such as {differing[0]}")

    # SIMULATION LOG
    log = open(args.log).read().splitlines()
    if args.pass_line not in log:
        problems.append(f"the log has no '{args.pass_line}'")
    if args.fail_line in log:
        problems.append(f"the log says '{args.fail_line}'")
    counted = args.violations.split()
    if len(counted) != 1 or not counted[0].isdigit():
        problems.append(f"the simulator's violation count '{args.violations}' is not one number")
        counted = None
    else:
        counted = int(counted[0])
    annotation = args.annotation.split()
    if len(annotation) != 4 or not all(value.isdigit() for value in annotation):
        problems.append(f"the annotation summary '{args.annotation}' is not four numbers")
    else:
        matched, cells, unresolved, errors = (int(value) for value in annotation)
        if matched != cells or unresolved or errors:
            problems.append(f"delays annotated on {matched} of {cells} cells, {unresolved} interconnects "
                            f"unresolved, {errors} parse errors")

    # VIOLATIONS
    excused = collections.Counter()
    refused = collections.Counter()
    examples = {}
    rows = 0
    with open(args.report) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            problems.append(f"{args.report}: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 8:
                    raise ValueError
                [int(fields[k]) for k in (0, 4, 5, 6, 7)]
            except ValueError:
                problems.append(f"{args.report}:{number}: can't read the line '{line.strip()}'")
                continue
            rows += 1
            name = register(fields[1], args.scope)
            check = fields[3].lstrip("$")
            key = (name or fields[1], check)
            if name in exempt and check in exempt[name][0]:
                excused[key] += 1
            else:
                refused[key] += 1
                examples.setdefault(key, line.strip())
    if counted is not None and counted != rows:
        problems.append(f"the simulator counted {counted} violations, the report holds {rows}")
    if refused:
        problems.append(f"{sum(refused.values())} violations of checks that stay on")

    print(f"{args.name}: {len(exempt)} registers have excused checks; {rows} violations reported, "
          f"{sum(excused.values())} excused, {sum(refused.values())} not")
    for (name, check), count in sorted(excused.items()):
        print(f"  excused  {count:6d}  {check:9s} {name}  ({exempt[name][1]})")
    for (name, check), count in sorted(refused.items()):
        print(f"  FIRED    {count:6d}  {check:9s} {name}  first: {examples[(name, check)]}")
    for problem in problems:
        print(f"{args.name}: {problem}")
    print(f"TIMED {'FAIL' if problems else 'PASS'} {args.name}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
