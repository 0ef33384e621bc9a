#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

# The clock gates are statetables in the Liberty, which Yosys does not turn
# into logic. Each is a latch that is open while CLK is low, ANDed with CLK.
CLOCK_GATES = {
    "sg13g2_lgcp_1": ("CLK GATE", "GATE"),
    "sg13g2_slgcp_1": ("CLK GATE SCE", "GATE | SCE"),
}

LATCH_TABLES = {
    "CLK GATE": ["L L : - : L", "L H : - : H", "H - : - : N"],
    "CLK GATE SCE": ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"],
}


def cell_text(liberty, name):
    match = re.search(r"\bcell\s*\(\s*\"?" + name + r"\"?\s*\)", liberty)
    if not match:
        return None
    depth = 0
    for position in range(match.end(), len(liberty)):
        if liberty[position] == "{":
            depth += 1
        elif liberty[position] == "}":
            depth -= 1
            if depth == 0:
                return liberty[match.end():position]
    return None


def clock_gate_model(liberty, name):
    inputs, enable = CLOCK_GATES[name]
    text = cell_text(liberty, name)
    if text is None:
        sys.exit(f"{name} is not in the Liberty")
    table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"int_GATE"\s*\)\s*\{\s*table\s*:\s*"([^"]*)"', text)
    if not table or table.group(1) != inputs:
        sys.exit(f"{name}: no statetable on {inputs}")
    rows = [" ".join(row.replace("\\", "").split()) for row in table.group(2).split(",")]
    if rows != LATCH_TABLES[inputs]:
        sys.exit(f"{name}: statetable {rows} is not the latch this script models")
    if not re.search(r'state_function\s*:\s*"CLK \* int_GATE"', text):
        sys.exit(f"{name}: GCLK is not CLK * int_GATE")
    ports = ", ".join(["GCLK"] + inputs.split())
    return (f"module {name}({ports});\n"
            f"  output GCLK;\n"
            f"  input {', '.join(inputs.split())};\n"
            f"  reg int_GATE;\n"
            f"  always_latch\n"
            f"    if (!CLK) int_GATE = {enable};\n"
            f"  assign GCLK = CLK & int_GATE;\n"
            f"endmodule\n")


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        for line in open(netlist):
            match = re.match(r"\s*(sg13g2_\w+)\s", line)
            if match:
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        converted = pathlib.Path(folder) / "cells.v"
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty}; "
                        f"write_verilog -noattr {converted}"], check=True)
        models = converted.read_text()

    liberty = pathlib.Path(arguments.liberty).read_text()
    models += "\n" + "\n".join(clock_gate_model(liberty, name) for name in CLOCK_GATES)

    modelled = set(re.findall(r"^module\s+(\w+)", models, re.M))
    missing = sorted(used_cells(arguments.netlist) - modelled)
    if missing:
        sys.exit(f"no model for {' '.join(missing)}")

    pathlib.Path(arguments.out).write_text("`timescale 1ns/1ps\n" + models)
    print(f"{len(modelled)} cell models, {len(used_cells(arguments.netlist))} of them in the netlists")


if __name__ == "__main__":
    main()
