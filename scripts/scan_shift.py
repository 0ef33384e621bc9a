#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)")


SCAN_PIN = pin_pattern("SCD")


def plain(name):
    return name.strip().lstrip("\\")


def read_chains(path):
    chains = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[5]),
                               "header": line, "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                sys.exit(f"{path}: can't read the line '{line.strip()}'")
    return chains


def scan_flops(netlist):
    flops = {}
    for match in INSTANCE.finditer(netlist):
        pin = SCAN_PIN.search(match.group(3))
        if pin:
            flops[plain(match.group(2))] = (match, pin)
    return flops


# LIST AGAINST NETLIST
# The shift only sees the flops that the list puts on a chain, so every scan
# flop of the netlist must be listed exactly once, and nothing else.
def check(args):
    netlist = open(args.netlist).read()
    chains = read_chains(args.chains)
    flops = scan_flops(netlist)
    problems = []
    listed = {}
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flops under length {chain['length']}")
        for name in chain["flops"]:
            if name in listed:
                problems.append(f"{name} is on chains {listed[name]} and {chain['index']}")
            listed[name] = chain["index"]
    unknown = [name for name in listed if name not in flops]
    missing = [name for name in flops if name not in listed]
    if unknown:
        problems.append(f"{len(unknown)} listed flops are no scan flops of the netlist, such as {unknown[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are on no chain, such as {missing[0]}")

    print(f"scan list: {len(chains)} chains, {len(listed)} flops listed, {len(flops)} scan flops in the netlist")
    for problem in problems:
        print(f"scan list: {problem}")
    print("SCAN LIST FAIL" if problems else "SCAN LIST PASS")
    return 1 if problems else 0


# BROKEN COPIES
# Each copy breaks one chain in one way: the netlist loses a flop from a chain
# when the scan input of the next flop moves to the net ahead of it, or puts
# one flop of a chain on the other clock's tree. The list copy claims one flop
# more than a chain holds.
def move_pin(netlist, match, pin, net):
    found = pin_pattern(pin).search(match.group(3))
    start = match.start(3) + found.start(1)
    end = match.start(3) + found.end(1)
    return netlist[:start] + net + " " + netlist[end:], found.group(1).strip()


def break_netlist(args):
    netlist = open(args.netlist).read()
    chains = read_chains(args.chains)
    chain = next(chain for chain in chains if chain["index"] == args.chain)
    flops = scan_flops(netlist)
    position = args.position if args.position is not None else chain["length"] // 2
    moved = chain["flops"][position]
    match = flops[moved][0]

    if args.clock:
        other = next(other for other in chains if other["clock"] != chain["clock"])
        new_net = pin_pattern("CLK").search(flops[other["flops"][0]][0].group(3)).group(1).strip()
        netlist, old_net = move_pin(netlist, match, "CLK", new_net)
        print(f"broken netlist: the clock of {moved} on chain {args.chain} moves from {old_net} "
              f"to {new_net} of {other['clock']}")
    else:
        skipped = chain["flops"][position - 1]
        new_net = flops[skipped][1].group(1).strip()
        netlist, old_net = move_pin(netlist, match, "SCD", new_net)
        print(f"broken netlist: the scan input of {moved} moves from {old_net} to {new_net}, "
              f"so chain {args.chain} skips {skipped} and holds {chain['length'] - 1} flops")

    with open(args.output, "w") as copy:
        copy.write(netlist)
    return 0


def break_list(args):
    with open(args.chains) as text, open(args.output, "w") as copy:
        for line in text:
            words = line.split()
            if len(words) == 6 and words[0] == "chain" and int(words[1]) == args.chain:
                words[5] = str(int(words[5]) + 1)
                print(f"broken list: chain {args.chain} is listed with {words[5]} flops")
                line = " ".join(words) + "\n"
            copy.write(line)
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("check")
command.add_argument("netlist")
command.add_argument("chains")
command.set_defaults(run=check)
command = commands.add_parser("break-netlist")
command.add_argument("netlist")
command.add_argument("chains")
command.add_argument("output")
command.add_argument("--chain", type=int, default=4)
command.add_argument("--position", type=int)
command.add_argument("--clock", action="store_true")
command.set_defaults(run=break_netlist)
command = commands.add_parser("break-list")
command.add_argument("chains")
command.add_argument("output")
command.add_argument("--chain", type=int, default=8)
command.set_defaults(run=break_list)
args = parser.parse_args()
sys.exit(args.run(args))
