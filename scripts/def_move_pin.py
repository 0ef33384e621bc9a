#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("instance", help="regular expression of the instance name, without DEF escapes")
parser.add_argument("pin")
parser.add_argument("net")
args = parser.parse_args()

text = open(args.source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end].split(";")
pin_pattern = re.compile(r"\(\s*(\S+)\s+" + re.escape(args.pin) + r"\s*\)")

moved = None
for index, net in enumerate(nets):
    for match in pin_pattern.finditer(net):
        name = match.group(1).replace("\\", "")
        if re.search(args.instance, name):
            moved = match.group(0)
            nets[index] = net[:match.start()] + net[match.end():]
            break
    if moved:
        break
if not moved:
    sys.exit(f"no pin {args.pin} of an instance matching {args.instance}")

target = re.compile(r"^\s*-\s+" + re.escape(args.net) + r"\s")
for index, net in enumerate(nets):
    if target.match(net.lstrip("\n")):
        first_line_end = net.index("\n", net.index(args.net))
        nets[index] = net[:first_line_end] + " " + moved + net[first_line_end:]
        break
else:
    sys.exit(f"no net {args.net}")

open(args.output, "w").write(text[:start] + ";".join(nets) + text[end:])
print(f"moved {moved} to {args.net}")
