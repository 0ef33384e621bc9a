#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?")
SAIF_NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)\s*$")


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\s+\[", "[", name.strip().lstrip("\\")).strip()


def read_saif(path):
    header = []
    nets = {}
    with open(path) as text:
        for line in text:
            if line.startswith("(INSTANCE"):
                break
            header.append(line)
        for line in text:
            found = SAIF_NET.match(line)
            if found:
                nets[found.group(1).replace("\\", "")] = found.group(2)
    if not any(line.startswith("(DURATION") for line in header) or not nets:
        raise Failure(f"{path}: no duration or no nets")
    return header, nets


# Names are written without escapes: the power session's SAIF reader keeps a
# backslash as part of the name and then finds no such instance.
def main():
    parser = argparse.ArgumentParser(description="A SAIF of every cell pin, from a SAIF of the netlist's nets.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist, divided by '.'")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, nets = read_saif(arguments.saif)
    text = open(arguments.netlist).read()
    scope = arguments.scope.split(".")
    pins = 0
    missing = []
    with open(arguments.out, "w") as out:
        out.writelines(header)
        for level in scope:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for name, values in nets.items():
            out.write(f"({name} {values})\n")
        out.write(")\n")
        for cell, raw_name, body in INSTANCE.findall(text):
            if cell == "module":
                continue
            entries = []
            for pin, connected in CONNECTION.findall(body):
                bits = [plain(net) for net in NET.findall(connected)]
                if not bits:
                    continue
                names = [pin] if len(bits) == 1 and not connected.startswith("{") else \
                    [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, net in zip(names, bits):
                    if net not in nets:
                        missing.append(f"{plain(raw_name)}/{name} on {net}")
                        continue
                    entries.append(f"({name} {nets[net]})")
            if entries:
                out.write(f"(INSTANCE {plain(raw_name)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
                pins += len(entries)
        for level in scope:
            out.write(")\n")
        out.write(")\n")
    print(f"{pins} cell pins from {len(nets)} nets, {len(missing)} pins on nets without activity")
    for item in missing[:10]:
        print(f"  no activity: {item}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"GLITCH SAIF FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
