#!/usr/bin/env python3
import argparse, csv, math, os, re, subprocess, sys
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import timed_judge as tj

# The judge cases under tests/cases/timed_judge were cut once by this script
# from the runs named below; each cut is judged again on its full source.
parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="a release's timed folder")
parser.add_argument("--older", required=True, help="a timed folder from before the bench repair")
parser.add_argument("--sweep", required=True, help="a timed folder holding D's feedback reset sweep")
parser.add_argument("--survey", required=True, help="the folder that scripts/judge_survey.py wrote")
parser.add_argument("--out", required=True, help="the cases' folder")
parser.add_argument("--scratch", required=True)
arguments = parser.parse_args()
REL, OLD, DSW = arguments.release, arguments.older, arguments.sweep
SURVEY, DEST, SCRATCH = arguments.survey, arguments.out, arguments.scratch
LABELS = ["rst_n", "fb_rst_n", "release_clk", "release_fb_clk", "fb_running"]
TB = "dpd_tb.dut.u_net."
SW = "fb_reset_sweep_tb.dut.u_net."

def survey_dir(root):
    return os.path.join(SURVEY, os.path.abspath(root).strip("/").replace("/", "_"))

# name, root, level, run (relative to level), rule, domain, instance pattern, outside, memory domain override
CASES = [
    ("a_core", REL, "dpd_d", "runs/fast_1p32V_m40C-reset_sweep", "a", "clk", r"u_fb_reset_seen\.stage\[0\]", ("instance", "u_fb_reset_seen.stage[1]$_DFF_PP0_")),
    ("a_feedback", REL, "dpd_d", "runs/fast_1p32V_m40C-reset_sweep", "a", "fb_clk", r"u_arm_sync\.stage\[0\]", ("instance", "u_fb_fifo.u_arm_sync.stage[1]$_DFF_PP0_")),
    ("b_core", OLD, "dpd_135", "runs/slow_1p08V_125C-reset_sweep", "b", "clk", r"u_core_reset\.stages\[0\]", ("instance", "u_fb_reset_seen.stage[1]$_DFF_PP0_")),
    ("b_feedback", REL, "dpd_135", "runs/fast_1p32V_m40C-reset_sweep", "b", "fb_clk", r"u_fb_reset\.stages\[0\]", ("instance", "u_core_reset_seen.stage[1]$_DFF_PP0_")),
    ("c_core", REL, "dpd_d", "runs/fast_1p32V_m40C-resets", "c", "clk", r".", ("after",)),
    ("c_feedback", REL, "dpd_e", "runs/fast_1p32V_m40C-reset_sweep", "c", "fb_clk", r".", ("after",)),
    ("c_widened_core", REL, "dpd_d", "runs/fast_1p32V_m40C-resets", "c+", "clk", r".", ("after",)),
    ("c_widened_feedback", REL, "dpd_d", "runs/fast_1p32V_m40C-reset_sweep", "c+", "fb_clk", r".", ("after",)),
    ("d_core", REL, "dpd_d", "runs/fast_1p32V_m40C-resets", "d", "clk", r".", ("after",)),
    ("d_feedback", REL, "dpd_d", "runs/fast_1p32V_m40C-resets", "d", "clk", r".", ("feedback",)),
    ("e_core", REL, "dpd_d", "runs/fast_1p32V_m40C-reset_sweep", "e", "clk", r".", ("after",)),
    ("f_core", REL, "dpd_e", "runs/slow_1p08V_125C-workload", "f", "clk", r".", ("after",)),
    ("f_feedback", DSW, "dpd_d", "sweep/fast_1p32V_m40C", "f", "fb_clk", r".", ("after",)),
]

def rows_of(path):
    with open(path) as handle:
        return list(csv.reader(handle, delimiter="\t"))

def shifted(row, shift):
    row = list(row)
    for index in (0, 4, 5):
        row[index] = str(int(row[index]) + shift)
    return row

def judge(tchk, exemptions, registers, trace, period, scope, rules, out):
    subprocess.run(["python3", os.path.join(HERE, "timed_judge.py"), "--tchk", tchk, "--exemptions", exemptions,
                    "--registers", registers, "--trace", trace, "--period-ns", period, "--scope", scope,
                    "--rules", rules, "--out", out], stdout=subprocess.DEVNULL)
    return open(out).readline().rstrip("\n")

def write_tsv(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("\t".join(row) + "\n")

table = [["case", "rows", "rules", "period_ns", "scope", "expected"]]
notes = []
for name, root, level, run, rule, domain, pattern, outside in CASES:
    source = os.path.join(root, level, run)
    corner = "fast_1p32V_m40C" if "fast" in run else "slow_1p08V_125C"
    scope = SW if run.startswith("sweep") else TB
    period = "7.407" if level == "dpd_135" else "8.695"
    registers_path = os.path.join(root, level, "shell", f"registers_{corner}.tsv")
    exemptions_path = os.path.join(root, level, "exemptions.tsv")
    # The judge no longer excuses rule b in the core domain, so that row is
    # taken from the run's own report.
    if (rule, domain) == ("b", "clk"):
        report = rows_of(os.path.join(source, "tchk.tsv"))[1:]
        chosen = ["b", "clk"] + [r for r in report if re.search(pattern, r[1]) and r[3].lstrip("$") in ("recovery", "removal")][0]
    else:
        parts = rows_of(os.path.join(survey_dir(root), level, run, "parts.tsv"))[1:]
        chosen = [p for p in parts if p[0] == rule and p[1] == domain and re.search(pattern, p[3])][0]
    inside = chosen[2:]
    instance = inside[1][len(scope):]
    changes = tj.read_trace(os.path.join(source, "trace.txt"))
    register_rows = rows_of(registers_path)
    header = register_rows[0]
    wanted = [r for r in register_rows[1:] if r[1] == instance]
    registers = {r[1]: (r[3], float(r[5]), float(r[6]), r[4]) for r in wanted if r[2] == "register"}
    edge, event, time = float(inside[4]), float(inside[5]), float(inside[0])
    low = min(edge, event, time)
    port = {"clk": "rst_n", "fb_clk": "fb_rst_n"}[domain] if rule != "e" else "fb_rst_n"
    start, _ = tj.last_fall(changes.get(port, []), low)
    note = ""
    if outside[0] == "instance":
        out_row = list(inside)
        out_row[1] = scope + outside[1]
        note = f"outside: the same row on {outside[1]}, which the list does not hold"
    elif outside[0] == "after":
        if rule in ("c+", "e", "f"):
            windows = rows_of(os.path.join(source, "windows.tsv"))[1:]
            end = [float(w[2]) for w in windows if w[0] == rule and w[3:] == inside][0]
        elif rule == "c":
            pin = tj.pin_changes(changes, registers[instance], {})
            rises = [moment for moment, value in pin if value == "1" and moment > edge]
            end = rises[0]
        elif rule == "d":
            end = [e for s, e in tj.reset_windows(changes, "clk") if s <= time <= e][0]
        shift = int(math.ceil(end + 1000 - min(edge, event, time)))
        out_row = shifted(inside, shift)
        note = f"outside: moved {shift} ps later, to start 1 ns after its window closes at {end:.0f} ps"
    elif outside[0] == "feedback":
        # a memory row moved into an fb_rst_n assertion that no rst_n assertion overlaps
        core = tj.reset_windows(changes, "clk")
        feedback = [(s, e) for s, e in tj.reset_windows(changes, "fb_clk")
                    if not any(cs <= e and s <= ce for cs, ce in core)]
        fs, fe = feedback[0]
        shift = int(fs + 1000 - min(edge, event, time))
        inside_orig = inside
        inside = shifted(inside, shift)
        shift_out = int(math.ceil(fe + 1000 - min(edge, event, time)))
        out_row = shifted(inside_orig, shift_out)
        wanted = [r[:4] + ["fb_clk"] + r[5:] for r in wanted]
        note = (f"inside: the d_core row moved {shift} ps later, to 1 ns after fb_rst_n falls at {fs:.0f} ps, with the memory "
                f"given to the feedback domain; outside: moved {shift_out} ps later, 1 ns after that assertion's release at {fe:.0f} ps")
        start = fs
        edge, event, time = float(inside[4]), float(inside[5]), float(inside[0])
    # smallest exemption list and register map
    exemptions = rows_of(exemptions_path)
    exempt_rows = [exemptions[0]] + [r for r in exemptions[1:] if r[0] == instance]
    # cut trace: the reset labels and the register's net, from 20 ns before the window opens
    nets = set(LABELS) | {r[3] for r in wanted if r[2] == "register"}
    all_rows = [inside, out_row]
    lowest = min(min(float(r[0]), float(r[4]), float(r[5])) for r in all_rows)
    if start is not None:
        lowest = min(lowest, start)
    highest = max(max(float(r[0]), float(r[4]), float(r[5])) for r in all_rows)
    cut_from, cut_to = lowest - 20000, highest + 20000
    kept = []
    for label in sorted(nets):
        history = changes.get(label, [])
        before = [c for c in history if c[0] <= cut_from]
        if before:
            kept.append((before[-1][0], label, before[-1][1]))
        kept += [(c[0], label, c[1]) for c in history if cut_from < c[0] <= cut_to]
    kept.sort(key=lambda k: (k[0], k[1]))
    folder = os.path.join(DEST, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "trace.txt"), "w") as handle:
        for moment, label, value in kept:
            handle.write(f"{moment:.0f} {label} {value}\n")
    write_tsv(os.path.join(folder, "registers.tsv"), [header] + wanted)
    write_tsv(os.path.join(folder, "exemptions.tsv"), exempt_rows)
    write_tsv(os.path.join(folder, "inside.tsv"), [tj.COLUMNS, inside])
    write_tsv(os.path.join(folder, "outside.tsv"), [tj.COLUMNS, out_row])
    rule_sets = ["abcdef"] + (["abcdf"] if rule == "e" else [])
    scratch = os.path.join(SCRATCH, name)
    os.makedirs(scratch, exist_ok=True)
    for which, row in (("inside", inside), ("outside", out_row)):
        for rules in rule_sets:
            if which == "outside" and rules == "abcdf":
                continue
            write_tsv(f"{scratch}/{which}.tsv", [tj.COLUMNS, row])
            full_registers = registers_path
            if outside[0] == "feedback":
                full_registers = f"{scratch}/registers_full.tsv"
                write_tsv(full_registers, [header] + [r[:4] + ["fb_clk"] + r[5:] if r[1] == instance else r for r in register_rows[1:]])
            full = judge(f"{scratch}/{which}.tsv", exemptions_path, full_registers, os.path.join(source, "trace.txt"),
                         period, scope, rules, f"{scratch}/{which}-{rules}-full.txt")
            cut = judge(os.path.join(folder, f"{which}.tsv"), os.path.join(folder, "exemptions.tsv"),
                        os.path.join(folder, "registers.tsv"), os.path.join(folder, "trace.txt"),
                        period, scope, rules, f"{scratch}/{which}-{rules}-cut.txt")
            print(f"{name:20s} {which:7s} {rules}: {'same' if full == cut else 'DIFFERENT'}: {cut}")
            table.append([name, which, rules, period, scope, cut])
    notes.append(f"{name}: {source} row {inside[0] if outside[0] != 'feedback' else chosen[2]} {instance} {inside[3]}; {note}; trace {len(kept)} lines")
write_tsv(os.path.join(DEST, "expected.tsv"), table)
print("\n".join(notes))
