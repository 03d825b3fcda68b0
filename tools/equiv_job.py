#!/usr/bin/env python3
import argparse


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(items):
    return "{" + ", ".join(item.replace("=", ": ") for item in items) + "}"


parser = argparse.ArgumentParser()
parser.add_argument("--golden", nargs="+", required=True)
parser.add_argument("--candidate", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--candidate-top")
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--clock", nargs="+", required=True)
parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE")
parser.add_argument("--reset-cycles", type=int, default=1)
parser.add_argument("--mode", default="replace")
parser.add_argument("--netlist-golden", action="store_true")
parser.add_argument("--findings", help="findings of the reference")
parser.add_argument("--hints", nargs="*", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--memory", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--name", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

lines = [
    "input_paths:",
    f"  - {yaml_list(args.golden)}",
    f"  - {yaml_list(args.candidate)}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.candidate_top or args.top}'",
    f"liberty_files: {yaml_list(args.lib)}",
    f"mode: {args.mode}",
    f"clock: {yaml_list(args.clock)}",
]

# An x of the RTL, such as a read past the end of a table, lets the netlist
# take any value there. Elsewhere the netlist has to match whatever x holds.
x_kinds = {"x", "undriven", "full_case", "parallel_case"}
golden_x = "free"
if args.findings:
    with open(args.findings) as findings:
        if any(line.split(" ", 1)[0] in x_kinds for line in findings):
            golden_x = "dont_care"
if not args.netlist_golden:
    lines += [f"golden_x: {golden_x}", "coarse_cells: true"]

# Two clocks, so pulses and crossings are left to timing sign-off.
if len(args.clock) > 1:
    lines.append("control_rule: off")

if args.constant:
    lines.append(f"constants: {yaml_map(args.constant)}")
if args.reset:
    lines += [f"reset: {yaml_map(args.reset)}", f"reset_cycles: {args.reset_cycles}"]
    # Beside two clocks the reset ticks count only clock by clock. Without this
    # the run starts with the reset held and no tick at all.
    if len(args.clock) > 1:
        lines.append("settle_on: each_clock")
if args.hints:
    lines.append(f"hints: {yaml_list(args.hints)}")

lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    f"budget_rss_gb: {args.memory}",
    f"report_json: '{args.name}.json'",
    f"log_file: '{args.name}.log'",
]

with open(args.output, "w") as job:
    job.write("\n".join(lines) + "\n")
