#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

HEADER = ["case", "rows", "rules", "period_ns", "scope", "expected"]
CASE_FILES = ["trace.txt", "registers.tsv", "exemptions.tsv"]


def read_table(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path}: header {rows[0] if rows else None}, expected {HEADER}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(HEADER) or row[1] not in ("inside", "outside") or not row[5].startswith("JUDGE "):
            raise ValueError(f"{path}:{number}: unparsed row {row}")
    if len(rows) < 2:
        raise ValueError(f"{path}: no case")
    return [dict(zip(HEADER, row)) for row in rows[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--judge", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        table = read_table(os.path.join(arguments.cases, "expected.tsv"))
    except (ValueError, OSError) as error:
        print(f"CASES FAIL {error}")
        sys.exit(1)

    # Every case folder listed, and every listed one present
    failed = 0
    listed = {row["case"] for row in table}
    folders = {name for name in os.listdir(arguments.cases)
               if os.path.isdir(os.path.join(arguments.cases, name)) and name != "__pycache__"}
    for name in sorted(folders - listed):
        print(f"CASES FAIL {name}: folder with no expected verdict")
        failed += 1
    for name in sorted(listed):
        for file in CASE_FILES:
            if not os.path.isfile(os.path.join(arguments.cases, name, file)):
                print(f"CASES FAIL {name}: missing {file}")
                failed += 1

    # Judge each row file alone
    matched = 0
    for row in table:
        folder = os.path.join(arguments.cases, row["case"])
        tag = f"{row['case']} {row['rows']} rules {row['rules']}"
        out = os.path.join(arguments.out, f"{row['case']}-{row['rows']}-{row['rules']}.judge.txt")
        os.makedirs(arguments.out, exist_ok=True)
        if os.path.exists(out):
            os.remove(out)
        subprocess.run([sys.executable, arguments.judge, "--tchk", os.path.join(folder, f"{row['rows']}.tsv"),
                        "--exemptions", os.path.join(folder, "exemptions.tsv"),
                        "--registers", os.path.join(folder, "registers.tsv"),
                        "--trace", os.path.join(folder, "trace.txt"), "--period-ns", row["period_ns"],
                        "--scope", row["scope"], "--rules", row["rules"], "--out", out],
                       stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        verdict = open(out).readline().rstrip("\n") if os.path.exists(out) else "no judgement written"
        if verdict == row["expected"]:
            matched += 1
            print(f"ok       {tag}: {verdict}")
        else:
            failed += 1
            print(f"MISMATCH {tag}: {verdict}, expected {row['expected']}")

    print(f"CASES {'PASS' if not failed else 'FAIL'} {matched} of {len(table)} verdicts as expected"
          + (f", {failed} failures" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
