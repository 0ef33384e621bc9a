import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

SIMULATORS = ("verilator", "four-state")
VARIANTS = ("plain", "copy")
JUST_BEFORE_NS = 0.3

MIN_CASE = re.compile(r"EVENT_WAIT case=(\w+) start_ns=[\d.]+ start_count=-?\d+ end_ns=[\d.]+ end_count=-?\d+ "
                      r"seen=(-?\d+) expected=(\d+)$")
RUN = re.compile(r"EVENT_WAIT_RUN test=(\w+) seed=(\d+) cycles=(\d+) fb_edges=(\d+) errors=(\d+) end_ns=[\d.]+$")
LINE = re.compile(r"EVENT_WAIT_LINE line=(\d+) waits=(\d+) short=(\d+) long=(\d+)$")
FALL = re.compile(r"EVENT_WAIT_FALL signal=(\w+) number=\d+ fall_ns=([\d.]+) after_clk_ns=-?[\d.]+ "
                  r"after_fb_ns=-?[\d.]+ cycle=\d+$")
RESET = re.compile(r"EVENT_WAIT_RESET signal=(\w+) fall_ns=([\d.]+) before_clk_ns=([\d.]+)$")
MISS = re.compile(r"EVENT_WAIT_MISS line=\d+ kind=\w+ .*seen=-?\d+ expected=\d+ last_clk_ns=[\d.]+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def verdict(short, long):
    if short and long:
        return "mixed"
    if short:
        return "early"
    if long:
        return "late"
    return "ieee"


# MINIMAL MODULE
def minimal(folder, expected):
    results = {}
    for simulator in SIMULATORS:
        log = folder / "min" / f"{simulator}.log"
        if not log.is_file():
            fail(f"min {simulator}: no log {log}")
            continue
        cases = OrderedDict()
        ended = False
        for text in log.read_text(errors="replace").splitlines():
            if text == "EVENT_WAIT end":
                ended = True
                continue
            if not text.startswith("EVENT_WAIT"):
                continue
            match = MIN_CASE.match(text)
            if not match:
                fail(f"min {simulator}: cannot read '{text}'")
                continue
            name, seen, wanted = match.group(1), int(match.group(2)), int(match.group(3))
            waits, short, long = cases.get(name, (0, 0, 0))
            cases[name] = (waits + 1, short + (seen < wanted), long + (seen > wanted))
        if not ended:
            fail(f"min {simulator}: the log has no end line")
        for name in sorted(cases):
            waits, short, long = cases[name]
            results[(simulator, name)] = verdict(short, long)
            print(f"min {simulator} {name}: {waits} waits, {short} short, {long} long, {verdict(short, long)}")

    if expected is None:
        return
    wanted = {}
    for text in expected.read_text().splitlines():
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3:
            fail(f"expectation: cannot read '{text}'")
            continue
        wanted[(fields[0], fields[1])] = fields[2]
    for key in sorted(set(wanted) | set(results)):
        if key not in results:
            fail(f"min {key[0]} {key[1]}: expected {wanted[key]}, case missing")
        elif key not in wanted:
            fail(f"min {key[0]} {key[1]}: {results[key]}, no expectation")
        elif results[key] != wanted[key]:
            fail(f"min {key[0]} {key[1]}: {results[key]}, expected {wanted[key]}")


# BENCH
def read_run(log, copy):
    """The facts of one bench log, or None where it cannot be read."""
    if not log.is_file():
        return None, f"no log {log}"
    facts = {"run": None, "verdict": None, "lines": {}, "falls": [], "resets": []}
    for text in log.read_text(errors="replace").splitlines():
        if text in ("BENCH PASS", "BENCH FAIL"):
            facts["verdict"] = text.split()[1]
            continue
        if not text.startswith("EVENT_WAIT"):
            continue
        if match := RUN.match(text):
            facts["run"] = {"test": match.group(1), "seed": int(match.group(2)), "cycles": int(match.group(3)),
                            "errors": int(match.group(5))}
        elif match := LINE.match(text):
            facts["lines"][int(match.group(1))] = tuple(int(match.group(k)) for k in (2, 3, 4))
        elif match := FALL.match(text):
            facts["falls"].append((match.group(1), match.group(2)))
        elif match := RESET.match(text):
            facts["resets"].append((match.group(1), float(match.group(3))))
        elif not MISS.match(text):
            return None, f"cannot read '{text}' in {log}"
    if facts["run"] is None:
        return None, f"no EVENT_WAIT_RUN line in {log}"
    if facts["verdict"] is None:
        return None, f"no BENCH verdict in {log}"
    if copy and not facts["lines"]:
        return None, f"no EVENT_WAIT_LINE lines in {log}"
    return facts, None


def bench(folder, configs):
    for config in configs:
        runs_file = folder / config / "runs.txt"
        if not runs_file.is_file():
            fail(f"bench {config}: no run list {runs_file}")
            continue
        runs = [text.strip() for text in runs_file.read_text().splitlines() if text.strip()]
        if not runs:
            fail(f"bench {config}: empty run list")
        for args in runs:
            name = args.replace("+", "").replace(" ", ",")
            for simulator in SIMULATORS:
                facts = {}
                for variant in VARIANTS:
                    log = folder / config / f"{simulator}-{variant}" / "logs" / f"{name}.log"
                    facts[variant], problem = read_run(log, variant == "copy")
                    if problem:
                        fail(f"bench {config} {simulator} {args}: {problem}")
                if None in facts.values():
                    continue
                plain, copy = facts["plain"], facts["copy"]
                waits = sum(value[0] for value in copy["lines"].values())
                short = sum(value[1] for value in copy["lines"].values())
                long = sum(value[2] for value in copy["lines"].values())
                where = " ".join(f"{line}:{value[1]}" for line, value in sorted(copy["lines"].items()) if value[1])
                text = (f"bench {config} {simulator} {args}: {copy['verdict']}, {copy['run']['cycles']} cycles, "
                        f"{short} of {waits} waits short" + (f" (line:count {where})" if where else ""))
                if copy["run"]["test"] == "reset_sweep":
                    sweep = [before for signal, before in copy["resets"] if signal == "fb_rst_n"][1:]
                    near = sum(1 for before in sweep if before <= JUST_BEFORE_NS)
                    text += f", {near} of {len(sweep)} sweep fb_rst_n falls within {JUST_BEFORE_NS} ns before clk"
                text += f"; unchanged bench {plain['verdict']}, {plain['run']['cycles']} cycles"
                print(text)
                if long:
                    fail(f"bench {config} {simulator} {args}: {long} waits saw more triggers than they waited for")
                if simulator == "four-state" and short:
                    fail(f"bench {config} {simulator} {args}: the reference has short waits")
                if (plain["run"]["cycles"], plain["verdict"], plain["falls"]) != \
                        (copy["run"]["cycles"], copy["verdict"], copy["falls"]):
                    fail(f"bench {config} {simulator} {args}: the counting copy ran otherwise than the bench")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--configs", required=True)
    parser.add_argument("--expected", type=Path)
    parser.add_argument("--bench-only", action="store_true")
    options = parser.parse_args()

    if not options.bench_only:
        if options.expected is None or not options.expected.is_file():
            fail(f"no expectation file {options.expected}")
        else:
            minimal(options.dir, options.expected)
    bench(options.dir, options.configs.split())
    print(f"event-wait: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
