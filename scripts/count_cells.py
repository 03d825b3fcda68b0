#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_netlist(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = found.group(1)
                continue
            if current is None:
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2)))
    return modules


def totals(module, modules, sizes, memo):
    if module in memo:
        return memo[module]
    cells = registers = macros = 0
    area = 0.0
    for master, _ in modules.get(module, []):
        if master in modules:
            sub = totals(master, modules, sizes, memo)
            cells += sub[0]
            registers += sub[1]
            macros += sub[2]
            area += sub[3]
        elif master in sizes and "ASAP7" not in master:
            macros += 1
            area += sizes[master]
        else:
            cells += 1
            area += sizes.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                registers += 1
    memo[module] = (cells, registers, macros, area)
    return memo[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--top", default="muleta_dpd")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.netlist}")
    memo = {}

    # Units are the top's instances of kept modules, grouped by module.
    units = defaultdict(list)
    variant = re.compile(r"\$\d+$")
    glue = [0, 0, 0, 0.0]
    for master, name in modules[args.top]:
        if master in modules:
            units[master].append((master, name))
        else:
            glue[0] += 1
            glue[3] += sizes.get(master, 0.0)
            if master.startswith(("DFF", "SDF")):
                glue[1] += 1
            if master in sizes and "ASAP7" not in master:
                glue[2] += 1

    def breakdown(module, depth):
        rows = []
        inner = defaultdict(int)
        for master, _ in modules.get(module, []):
            if master in modules:
                inner[master] += 1
        for master in sorted(inner):
            rows.append((depth, master, inner[master], totals(master, modules, sizes, memo)))
            rows.extend(breakdown(master, depth + 1))
        return rows

    header = f"{'unit':34} {'count':>5} {'cells each':>11} {'registers each':>15} {'macros each':>12} {'cells total':>12} {'area total um2':>15}"
    print(header)
    print("-" * len(header))
    grand = totals(args.top, modules, sizes, memo)
    # Variants of one module (name$1) count as one unit.
    merged = defaultdict(list)
    for master in units:
        merged[variant.sub("", master)].extend(units[master])
    for unit in sorted(merged):
        places = merged[unit]
        count = len(places)
        figures = [totals(master, modules, sizes, memo) for master, _ in places]
        cells = sum(f[0] for f in figures)
        area = sum(f[3] for f in figures)
        each = figures[0]
        print(f"{unit:34} {count:5d} {cells // count:11d} {sum(f[1] for f in figures) // count:15d} {each[2]:12d} {cells:12d} {area:15.1f}")
        for depth, inner, number, figures in breakdown(places[0][0], 1):
            label = "  " * depth + inner
            print(f"{label:34} {number:5d} {figures[0]:11d} {figures[1]:15d} {figures[2]:12d} {'':>12} {'':>15}")
    print(f"{'top-level cells':34} {1:5d} {glue[0]:11d} {glue[1]:15d} {glue[2]:12d} {glue[0]:12d} {glue[3]:15.1f}")
    print("-" * len(header))
    print(f"{'total':34} {'':5} {'':11} {grand[1]:15d} {grand[2]:12d} {grand[0]:12d} {grand[3]:15.1f}")


if __name__ == "__main__":
    main()
