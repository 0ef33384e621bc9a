#!/usr/bin/env python3
import csv, os, subprocess, sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

JUDGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timed_judge.py")
OUT = sys.argv[1]
ROOTS = sys.argv[2:]
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")

def runs():
    for root in ROOTS:
        for base, dirs, files in os.walk(root):
            if "tchk.tsv" in files and "judge.txt" in files and "trace.txt" in files:
                yield root, base

def job(item):
    root, run = item
    rel = os.path.relpath(run, root)
    parts = rel.split(os.sep)
    level = parts[0]
    folder = parts[-1]
    corner = next((c for c in CORNERS if folder.startswith(c)), "fast_1p32V_m40C" if folder == "bad_input" else None)
    sweep = parts[1] == "sweep"
    levelroot = os.path.join(root, level)
    out = os.path.join(OUT, os.path.abspath(root).strip("/").replace("/", "_"), rel)
    os.makedirs(out, exist_ok=True)
    command = ["python3", JUDGE, "--tchk", f"{run}/tchk.tsv", "--exemptions", f"{levelroot}/exemptions.tsv",
               "--registers", f"{levelroot}/shell/registers_{corner}.tsv", "--trace", f"{run}/trace.txt",
               "--period-ns", "7.407" if level == "dpd_135" else "8.695", "--rules", "abcdf" if level == "dpd_d1" else "abcdef",
               "--windows", f"{out}/windows.tsv", "--parts", f"{out}/parts.tsv", "--out", f"{out}/judge.txt"]
    if sweep:
        command += ["--scope", "fb_reset_sweep_tb.dut.u_net."]
    subprocess.run(command, stdout=subprocess.DEVNULL)
    old = open(f"{run}/judge.txt").readline().rstrip("\n")
    new = open(f"{out}/judge.txt").readline().rstrip("\n")
    counted = Counter()
    if os.path.exists(f"{out}/parts.tsv"):
        with open(f"{out}/parts.tsv") as handle:
            for row in list(csv.reader(handle, delimiter="\t"))[1:]:
                counted[(row[0], row[1])] += 1
    oldwin = open(f"{run}/windows.tsv").read() if os.path.exists(f"{run}/windows.tsv") else None
    newwin = open(f"{out}/windows.tsv").read() if os.path.exists(f"{out}/windows.tsv") else None
    return rel, os.path.abspath(root).strip("/").replace("/", "_"), old, new, counted, oldwin == newwin

total = Counter()
by_run = {}
with ThreadPoolExecutor(2) as pool:
    results = list(pool.map(job, sorted(runs())))
same = 0
for rel, tag, old, new, counted, window_same in results:
    flag = "same" if old == new else "DIFFERENT"
    same += old == new
    print(f"{tag}/{rel}\t{flag}\twindows {'same' if window_same else 'DIFFERENT'}\t{new}\t" +
          " ".join(f"{r}:{d}={n}" for (r, d), n in sorted(counted.items())))
    for key, n in counted.items():
        total[key] += n
        by_run.setdefault(key, []).append(f"{tag}/{rel}={n}")
print(f"runs {len(results)} first line same {same}")
for key in sorted(total):
    print(f"TOTAL {key[0]}:{key[1]} rows={total[key]} runs={len(by_run[key])} " + " ".join(by_run[key][:6]))
