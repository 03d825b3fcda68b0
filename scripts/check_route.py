#!/usr/bin/env python3
"""Holds the routed layout's router faults, slack and ECO port slack to the open items of signoff/pending."""
import argparse
import re
import sys


def pending_items(path):
    items = {}
    with open(path) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                items[name] = reason.strip()
    return items


def router_faults(path):
    with open(path) as report:
        text = report.read()
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def slacks(path):
    """{(clock, 'setup' or 'hold'): worst slack in ps} from the stage's timing summary."""
    found = {}
    with open(path) as summary:
        lines = summary.read().splitlines()
    if not lines or not lines[0].startswith("clock"):
        raise ValueError(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) != 7:
            raise ValueError(f"{path}: cannot read '{line}'")
        found[(words[0], "setup")] = float(words[1])
        found[(words[0], "hold")] = float(words[4])
    return found


def port_slacks(path):
    """{(ports, 'setup' or 'hold'): slack in ps} at the ECO's budgets."""
    found = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("ports"):
        raise ValueError(f"{path}: no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        found_line = re.match(r"^(.*?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if not found_line:
            raise ValueError(f"{path}: cannot read '{line}'")
        label = found_line.group(1).strip()
        found[(label, "setup")] = float(found_line.group(3))
        found[(label, "hold")] = float(found_line.group(4))
    if not found:
        raise ValueError(f"{path}: no ports")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the router's fault report")
    parser.add_argument("--timing", required=True, nargs="+", help="timing summaries of the routed stage, a mode each")
    parser.add_argument("--ports", required=True, help="port slack at the ECO's budgets")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(("PASS  " if passed else "FAIL  ") + text)
        failures += not passed

    pending = pending_items(args.pending)
    faults = router_faults(args.drc)
    check(faults == 0 or "routed_drc" in pending,
          f"router faults {faults}" + (" (listed as routed_drc)" if faults and "routed_drc" in pending else ""))
    worst = {}
    for path in args.timing:
        for key, slack in slacks(path).items():
            worst[key] = min(slack, worst.get(key, slack))
    check(("clk", "setup") in worst and ("axi_clk", "setup") in worst, "both clocks in the timing summaries")
    for (clock, kind), slack in sorted(worst.items()):
        item = f"routed_{'wns' if kind == 'setup' else 'hold'}_{clock}"
        listed = item in pending
        check(slack >= 0 or listed, f"{clock} {kind} slack {slack:.1f} ps" + (f" (listed as {item})" if slack < 0 and listed else ""))
    for (ports, kind), slack in sorted(port_slacks(args.ports).items()):
        listed = "eco_port_slack" in pending
        check(slack >= 0 or listed, f"{ports} {kind} slack at the ECO budget {slack:.1f} ps"
              + (" (listed as eco_port_slack)" if slack < 0 and listed else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
