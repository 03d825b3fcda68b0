#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--instance-prefix", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# The first inverter under the prefix becomes a buffer of the same kit.
pattern = re.compile(r"^(\s*)INVx\d+_ASAP7_75t_([RL])(\s+\\" + re.escape(args.instance_prefix) + r"\S*)", re.M)
match = pattern.search(text)
if match is None:
    raise SystemExit(f"no inverter under {args.instance_prefix}")
buffer = f"{match.group(1)}BUFx2_ASAP7_75t_{match.group(2)}{match.group(3)}"
print(f"inverted: {match.group(3).strip()} is now BUFx2_ASAP7_75t_{match.group(2)}")

with open(args.output, "w") as target:
    target.write(text[:match.start()] + buffer + text[match.end():])
