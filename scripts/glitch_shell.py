#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
MACRO = re.compile(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
UNCHANGED = {"clk", "fb_clk", "rst_n", "fb_rst_n"}
FEEDBACK = {"fb_i", "fb_q", "fb_valid"}
CLEARED = {"tx_out_valid", "cfg_ready", "rsp_valid"}
OUTPUT_BUDGETS = [("tx_out_", 3.1), ("cfg_ready", 3.9), ("rsp_", 3.9)]
INPUT_MIN_BUDGET = 0.0
CORE = {"1P": "i_SRAM_1P_behavioral_bm_bist.memory", "2P": "i_SRAM_2P_behavioral_bm_bist.mem_arr"}


class Failure(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise Failure(f"{path}: cannot read {line.strip()!r}")
        arrivals[words[0]] = float(words[1])
    for clock in ("clk", "fb_clk"):
        if clock not in arrivals:
            raise Failure(f"{path} has no arrival of {clock}")
    return arrivals


def output_budget(name):
    for prefix, budget in OUTPUT_BUDGETS:
        if name.startswith(prefix):
            return budget
    return None


def shell(top, ports, arrivals):
    lines = ["`timescale 1ns/1ps", "", "// Each copy is taken once at the start as well, since a port that holds its",
             "// first value gives no event.", f"module {top} ("]
    lines.append(",\n".join(f"  {direction} {width}{name}" for direction, width, name in ports))
    lines += [");", ""]
    connections = []
    for direction, width, name in ports:
        if name in UNCHANGED or (direction == "output" and output_budget(name) is None):
            connections.append(f".{name}({name})")
            continue
        lines.append(f"  reg {width}{name}_shifted;")
        if direction == "input":
            clock = "fb_clk" if name in FEEDBACK else "clk"
            delay = arrivals[clock] + INPUT_MIN_BUDGET
            lines.append(f"  initial forever begin {name}_shifted <= #{delay:.4f} {name}; @({name}); end")
            connections.append(f".{name}({name}_shifted)")
        else:
            delay = output_budget(name) - arrivals["clk"]
            if delay < 0:
                raise Failure(f"{name}: budget under the clock arrival")
            lines.append(f"  wire {width}{name}_net;")
            lines.append(f"  initial forever begin {name}_shifted <= #{delay:.4f} {name}_net; @({name}_net); end")
            if name in CLEARED:
                lines.append(f"  assign {name} = rst_n ? {name}_shifted : 1'b0;")
            else:
                lines.append(f"  assign {name} = {name}_shifted;")
            connections.append(f".{name}({name}_net)")
        lines.append("")
    lines.append(f"  {top}_net u_net (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def probe(macros):
    lines = ["module glitch_memory_probe;", ""]
    lines.append("  task automatic count(input string moment, input string name, input int words, input int unknown,")
    lines.append("                      input longint sum);")
    lines.append("    $display(\"MEMORY %s %s words %0d unknown_bits %0d sum %0h\", moment, name, words, unknown, sum);")
    lines.append("  endtask")
    lines.append("")
    for when, name in (("initial #0.001", "at_start"), ("final", "at_end")):
        lines.append(f"  {when} begin : {name}")
        lines.append("    int unknown;")
        lines.append("    longint sum;")
        for instance, kind in macros:
            array = f"dpd_tb.dut.u_net.{instance} .{CORE[kind]}"
            lines.append("    unknown = 0;")
            lines.append("    sum = 0;")
            lines.append(f"    foreach ({array}[i]) begin")
            lines.append(f"      unknown += $countbits({array}[i], 1'bx, 1'bz);")
            lines.append(f"      sum = sum * 31 + longint'({array}[i]);")
            lines.append("    end")
            lines.append(f"    count(\"{name}\", \"{instance.lstrip(chr(92))}\", $size({array}), unknown, sum);")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shell of transport delays around a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--arrivals")
    parser.add_argument("--shell", help="writes the shell too; else only the probe")
    parser.add_argument("--probe", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    macros = [(instance, kind) for _, kind, instance in MACRO.findall(text)]
    if not macros:
        raise Failure(f"{arguments.netlist}: no SRAM found")
    with open(arguments.probe, "w") as out:
        out.write(probe(macros))
    print(f"probe of {len(macros)} SRAMs")
    if not arguments.shell:
        return
    if not arguments.arrivals:
        raise Failure("the shell needs --arrivals")
    header_end = text.find(";\n\n wire") + 1
    ports = [(direction, width or "", name) for direction, width, name in PORT.findall(text[:header_end])]
    if not ports:
        raise Failure(f"{arguments.netlist}: no ports found")
    arrivals = read_arrivals(arguments.arrivals)
    with open(arguments.shell, "w") as out:
        out.write(shell(arguments.top, ports, arrivals))
    print(f"shell of {len(ports)} ports, clk {arrivals['clk']:.4f} ns, fb_clk {arrivals['fb_clk']:.4f} ns")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"GLITCH SHELL FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
