#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

DATA_CHECKS = "setup,hold"
RESET_CHECKS = "recovery,removal"


def fail(message):
    sys.exit(f"timed_exemptions: {message}")


def read_registers(netlist):
    text = open(netlist).read()
    registers = {}
    for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if ".RESET_B(" in pins and ".CLK(" in pins:
            plain = name[1:] if name.startswith("\\") else name
            registers.setdefault(plain.split("$")[0], []).append(plain)
    if not registers:
        fail(f"no registers in {netlist}")
    return registers


def read_reasons(path):
    reasons = {}
    for entry in tomllib.load(open(path, "rb")).get("crossing", []):
        for source in entry["from"]:
            reasons[f"{entry['scheme']}/{source}"] = entry["reason"]
    if not reasons:
        fail(f"no crossing entries in {path}")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    registers = read_registers(arguments.netlist)
    reasons = read_reasons(arguments.record)

    rows = {}
    missing = []
    with open(arguments.crossings) as handle:
        table = csv.DictReader(handle, delimiter="\t")
        expected = ["mode", "from", "clock", "to", "clock", "entry"]
        if table.fieldnames != expected:
            fail(f"{arguments.crossings}: columns {table.fieldnames}, expected {expected}")
        for line in csv.reader(open(arguments.crossings), delimiter="\t"):
            if line == expected:
                continue
            if len(line) != 6:
                fail(f"unparsed crossing row: {line}")
            mode, source, source_clock, target, target_clock, entry = line
            if mode != "func":
                continue
            scheme = entry.split("/")[0]
            if entry not in reasons:
                fail(f"crossing entry {entry} has no [[crossing]] in {arguments.record}")

            # Checks off by instance. A qualified or other crossing keeps every
            # check on: its target is no synchronizer stage, so a violation
            # there is left to the reset rules or fails the run.
            if scheme in ("qualified", "other"):
                continue
            if scheme == "reset" and source_clock == "asynchronous":
                if not re.search(r"\.stages\[\d+\]$", target):
                    fail(f"reset crossing into {target}, which is no reset synchronizer stage")
                checks = RESET_CHECKS
            elif scheme in ("synchroniser", "reset"):
                if not re.search(r"\.stage\[\d+\]$", target):
                    fail(f"crossing {source} into {target}, which is no synchronizer stage")
                checks = DATA_CHECKS
            else:
                fail(f"crossing entry {entry} of scheme {scheme} has no rule")

            instances = registers.get(target)
            if not instances:
                missing.append(target)
                continue
            for instance in instances:
                key = (instance, checks)
                reason = f"{entry}: {reasons[entry]}"
                if key in rows and rows[key] != reason:
                    reason = rows[key]
                rows[key] = reason

    if missing:
        fail(f"synchronizer stages of the crossing report not found in the netlist: {', '.join(sorted(set(missing)))}")
    if not any(checks == DATA_CHECKS for _instance, checks in rows) or \
            not any(checks == RESET_CHECKS for _instance, checks in rows):
        fail("the crossing report gives no synchronizer or no reset synchronizer")

    with open(arguments.out, "w") as handle:
        handle.write("instance\tchecks\treason\n")
        for (instance, checks), reason in sorted(rows.items()):
            handle.write(f"{instance}\t{checks}\t{reason}\n")
    data = sum(1 for _instance, checks in rows if checks == DATA_CHECKS)
    print(f"timed_exemptions: {data} synchronizer first stages (setup, hold), "
          f"{len(rows) - data} reset synchronizer stages (recovery, removal)")


if __name__ == "__main__":
    main()
