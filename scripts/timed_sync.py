#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdfrbpq_\d+)\s+(\\\S+|\w+)\s*\(", re.M)

# SYNCHRONIZERS
# Index, name, kind, stages from first to output, register that launches the
# first stage's input (reset port for a reset synchronizer), capturing clock.
# The pointer synchronizers are four bits wide; bit 0 is followed, whose
# stages are bits 0, 4 and 8 of the flattened register.
SYNCHRONIZERS = [
    (0, "u_core_reset", "reset", ["u_core_reset.stages[0]", "u_core_reset.stages[1]"], "rst_n", "clk"),
    (1, "u_fb_reset", "reset", ["u_fb_reset.stages[0]", "u_fb_reset.stages[1]"], "fb_rst_n", "fb_clk"),
    (2, "u_core_reset_seen", "data", ["u_core_reset_seen.stage[0]", "u_core_reset_seen.stage[1]"],
     "u_core_reset.stages[1]", "fb_clk"),
    (3, "u_fb_reset_seen", "data", ["u_fb_reset_seen.stage[0]", "u_fb_reset_seen.stage[1]"],
     "u_fb_reset.stages[1]", "clk"),
    (4, "u_arm_sync", "data", ["u_fb_fifo.u_arm_sync.stage[0]", "u_fb_fifo.u_arm_sync.stage[1]"],
     "u_capture.arm_toggle", "fb_clk"),
    (5, "u_overflow_sync", "data", ["u_fb_fifo.u_overflow_sync.stage[0]", "u_fb_fifo.u_overflow_sync.stage[1]"],
     "u_fb_fifo.fb_overflow", "clk"),
    (6, "u_read_pointer_sync", "data",
     ["u_fb_fifo.u_read_pointer_sync.stage[0]", "u_fb_fifo.u_read_pointer_sync.stage[4]",
      "u_fb_fifo.u_read_pointer_sync.stage[8]"], "u_fb_fifo.read_gray[0]", "fb_clk"),
    (7, "u_write_pointer_sync", "data",
     ["u_fb_fifo.u_write_pointer_sync.stage[0]", "u_fb_fifo.u_write_pointer_sync.stage[4]",
      "u_fb_fifo.u_write_pointer_sync.stage[8]"], "u_fb_fifo.write_gray[0]", "clk"),
]

# Registers whose outputs must stay known through every event.
DOWNSTREAM = [
    "u_capture.arm_toggle", "u_fb_fifo.arm_seen", "u_fb_fifo.capturing", "u_fb_fifo.tag", "u_fb_fifo.fb_overflow",
    "u_fb_fifo.read_valid",
] + [f"u_fb_fifo.{name}[{bit}]" for name in ("write_gray", "read_gray", "write_binary", "read_binary")
     for bit in range(4)] + [f"u_capture.{name}[{bit}]" for name in ("fb_state", "out_state") for bit in range(2)]


def escaped(instance):
    return f"\\{instance} " if not re.fullmatch(r"\w+", instance) else instance


def flops(netlist):
    found = {}
    for cell, name in INSTANCE.findall(open(netlist).read()):
        plain = name.lstrip("\\")
        if "$" in plain:
            found.setdefault(plain.split("$")[0], []).append((plain, cell))
    return found


def one_flop(found, register):
    matches = found.get(register, [])
    if len(matches) != 1:
        sys.exit(f"timed_sync: {len(matches)} instances of the register {register} in the netlist")
    return matches[0][0]


# CROSSING REPORT
# Every first stage that sign-off lists must be one of the followed
# synchronizers, or a further bit of a followed pointer.
def confirm(crossings, firsts):
    listed = set()
    with open(crossings) as text:
        next(text)
        for line in text:
            mode, source, clock, target, _, entry = line.rstrip("\n").split("\t")
            if mode == "func" and entry.split("/")[0] in ("reset", "synchroniser"):
                listed.add(re.sub(r"\[\d+\]$", "", target) if "pointer_sync" in target else target)
    known = {re.sub(r"\[\d+\]$", "", name) if "pointer_sync" in name else name for name in firsts}
    if listed != known:
        sys.exit(f"timed_sync: the crossing report lists {sorted(listed ^ known)} beyond the followed synchronizers")
    return len(listed)


# LIMITS
# Setup and hold of D by direction, recovery and removal of RESET_B, of the
# first and second stage, from the delay file's worst values.
def limits(sdf, instances):
    sdf_names = {re.sub(r"([\[\]$.])", r"\\\1", name): name for name in instances}
    found = {name: {} for name in instances}
    current = None
    check = re.compile(r"\((SETUP|HOLD|RECOVERY|REMOVAL) \((posedge|negedge) (D|RESET_B)\) \(posedge CLK\) "
                       r"\(([-\d.]+):([-\d.]+):([-\d.]+)\)\)")
    with open(sdf) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                current = sdf_names.get(stripped[len("(INSTANCE "):-1])
            elif current:
                match = check.match(stripped)
                if match:
                    kind, edge, pin, _, _, worst = match.groups()
                    found[current][f"{kind.lower()}_{'rise' if edge == 'posedge' else 'fall'}"] = float(worst)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("crossings")
    parser.add_argument("out")
    args = parser.parse_args()

    found = flops(args.netlist)
    firsts = [stages[0] for _, _, kind, stages, _, _ in SYNCHRONIZERS if kind == "data"]
    firsts += [stage for _, _, kind, stages, _, _ in SYNCHRONIZERS if kind == "reset" for stage in stages]
    count = confirm(args.crossings, firsts)

    stage_instances = {}
    for index, name, kind, stages, launch, clock in SYNCHRONIZERS:
        stage_instances[index] = [one_flop(found, stage) for stage in stages]
    first_limits = limits(args.sdf, [stage_instances[index][0] for index in stage_instances] +
                          [stage_instances[index][1] for index, _, kind, *_ in SYNCHRONIZERS if kind == "reset"])

    lines = [f"// {count} first-stage registers of sign-off's crossing report"]
    for index, name, kind, stages, launch, clock in SYNCHRONIZERS:
        first, second = stage_instances[index][0], stage_instances[index][1]
        last = stage_instances[index][-1]
        pin = "RESET_B" if kind == "reset" else "D"
        lines.append(f"// {name}: {' -> '.join(stage_instances[index])}")
        lines.append(f"assign event_pin[{index}] = dut.{escaped(first)}.{pin};")
        lines.append(f"assign second_pin[{index}] = dut.{escaped(second)}.{pin};")
        lines.append(f"assign stage_clock[{index}] = dut.{escaped(first)}.CLK;")
        lines.append(f"assign second_clock[{index}] = dut.{escaped(second)}.CLK;")
        lines.append(f"assign first_q[{index}] = dut.{escaped(first)}.Q;")
        lines.append(f"assign output_q[{index}] = dut.{escaped(last)}.Q;")
        if kind == "data":
            source = one_flop(found, launch)
            lines.append(f"assign launch_d[{index}] = dut.{escaped(source)}.D;")
            lines.append(f"assign launch_q[{index}] = dut.{escaped(source)}.Q;")
        else:
            lines.append(f"assign launch_d[{index}] = 1'b0;")
            lines.append(f"assign launch_q[{index}] = 1'b0;")
        values = first_limits[first]
        if kind == "reset":
            early, late = values.get("recovery_rise"), values.get("removal_rise")
            if early is None or late is None:
                sys.exit(f"timed_sync: no recovery or removal of {first} in {args.sdf}")
            window = [early, late, early, late]
        else:
            window = [values.get(key) for key in ("setup_rise", "hold_rise", "setup_fall", "hold_fall")]
            if None in window:
                sys.exit(f"timed_sync: no setup or hold of {first} in {args.sdf}")
        second_window = [0.0, 0.0]
        if kind == "reset":
            second_window = [first_limits[second].get("recovery_rise"), first_limits[second].get("removal_rise")]
            if None in second_window:
                sys.exit(f"timed_sync: no recovery or removal of {second} in {args.sdf}")
        lines.append(f"initial begin setup_rise[{index}] = {window[0]:.3f}; hold_rise[{index}] = {window[1]:.3f}; "
                     f"setup_fall[{index}] = {window[2]:.3f}; hold_fall[{index}] = {window[3]:.3f}; "
                     f"second_recovery[{index}] = {second_window[0]:.3f}; second_removal[{index}] = {second_window[1]:.3f}; "
                     f"stages[{index}] = {len(stages)}; end")

    downstream = [one_flop(found, register) for register in DOWNSTREAM]
    lines.append(f"localparam int DOWNSTREAM = {len(downstream)};")
    lines.append("wire [DOWNSTREAM-1:0] downstream;")
    for bit, instance in enumerate(downstream):
        lines.append(f"assign downstream[{bit}] = dut.{escaped(instance)}.Q;")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"timed_sync: {len(SYNCHRONIZERS)} synchronizers, {count} crossing entries confirmed, "
          f"{len(downstream)} downstream registers, written to {args.out}")


if __name__ == "__main__":
    main()
