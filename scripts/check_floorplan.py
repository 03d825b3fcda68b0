#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 61.0
SLVT_SHARE = 25.0
UTILIZATION_TOLERANCE = 0.5
TARGET_RATIO = 1.4
RATIO_TOLERANCE = 0.01
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.10
CHAIN_END_REACH = 30.0
TOP_LAYER = 7
WEST_PREFIXES = ("sym_in_", "s_axil_", "scan_", "clk", "axi_clk", "rst_n", "axi_rst_n")
SCAN_CELL = re.compile(r"^SDF")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("NOTE  " + text)


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"^\s*([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    """Macro sizes, classes, and the side of each signal pin."""
    macros = {}
    for path in paths:
        macro = pin = None
        use_signal = True
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0.0, 0.0), "class": "", "pin_x": []}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use_signal = True
                elif words[0] == "USE" and pin:
                    use_signal = words[1].startswith("SIGNAL")
                elif words[0] == "RECT" and pin and use_signal and pin not in ("VDD", "VSS"):
                    macros[macro]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def statements(path, section):
    """The statements of one DEF section, each as one list of words."""
    with open(path) as source:
        inside = False
        words = []
        for line in source:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "layers": set(), "nets": {}}
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count_x, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count_x * step_x, y))
            elif line.startswith("COMPONENTS"):
                break

    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = {"master": master, "place": place, "orient": orient}

    for words in statements(path, "PINS"):
        name = words[1]
        pin = {"layer": None, "box": None, "place": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 3:index + 9] if re.match(r"-?\d+$", value)]
                pin["box"] = numbers[:4]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = pin
        if pin["layer"]:
            design["layers"].add(pin["layer"])

    for section in ("SPECIALNETS", "NETS"):
        for words in statements(path, section):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["layers"].add(words[index + 1])
            if section == "NETS":
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                design["nets"][words[1]] = connections
    return design


def layer_number(name):
    found = re.match(r"M(\d+)$", name or "")
    return int(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for its utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design.get("dbu", 1000)
    die_left, die_bottom, die_right, die_top = [value / dbu for value in design["die"]]
    die_width = die_right - die_left
    die_height = die_top - die_bottom

    # OUTLINE
    ratio = die_width / die_height
    report.check(abs(ratio / TARGET_RATIO - 1) <= RATIO_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, width/height {ratio:.4f} (target {TARGET_RATIO} within 1%)")

    rows = design["rows"]
    if rows:
        core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
                max(r[2] for r in rows) / dbu, max(r[3] for r in rows) / dbu + 0.27)
    else:
        core = (die_left, die_bottom, die_right, die_top)
    core_left, core_bottom, core_right, core_top = core

    # UTILIZATION AT THE FLOORPLAN
    utilization_design = read_def(args.floorplan_def) if args.floorplan_def else design
    cell_area = macro_area = 0.0
    for component in utilization_design["components"].values():
        macro = lef.get(component["master"])
        if macro is None:
            continue
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            macro_area += width * height
        elif "WELLTAP" not in macro["class"] and "ENDCAP" not in macro["class"]:
            cell_area += width * height
    core_area = (core_right - core_left) * (core_top - core_bottom)
    if cell_area > 0:
        utilization = 100 * (cell_area + macro_area) / core_area
        report.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.2f}% of a {core_area:.0f} um2 core "
                     f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2; target {TARGET_UTILIZATION}%)")
    else:
        report.check(False, "no standard cells found for the utilization (LEF of the cells missing?)")
    setting_utilization = float(settings.get("CORE_UTILIZATION", "0"))
    report.check(setting_utilization == TARGET_UTILIZATION,
                 f"CORE_UTILIZATION setting {setting_utilization:g} (target {TARGET_UTILIZATION:g})")

    # THRESHOLD VOLTAGES
    # The share counts standard cells of the judged layout, taps and fill aside.
    logic_cells = slvt_cells = 0
    for component in design["components"].values():
        macro = lef.get(component["master"])
        if macro is None or macro["class"].startswith("BLOCK") or component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        logic_cells += 1
        if component["master"].endswith("_SL"):
            slvt_cells += 1
    if logic_cells:
        share = 100 * slvt_cells / logic_cells
        report.check(share <= SLVT_SHARE, f"SLVT cells {slvt_cells} of {logic_cells}, {share:.1f}% (at most {SLVT_SHARE:g}%)")
    else:
        report.check(False, "no standard cells found for the SLVT share (LEF of the cells missing?)")

    # PINS
    pins = design["pins"]
    edge_tolerance = 1.0

    def pin_centre(name):
        pin = pins[name]
        x, y = pin["place"]
        box = pin["box"] or [0, 0, 0, 0]
        return (x + (box[0] + box[2]) / 2) / dbu, (y + (box[1] + box[3]) / 2) / dbu

    def edge_of(name):
        x, y = pin_centre(name)
        gaps = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(gaps, key=gaps.get)
        return edge if gaps[edge] <= edge_tolerance else "inside"

    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    report.check(not unplaced, f"every pin placed ({len(unplaced)} unplaced)")
    placed = [name for name in pins if pins[name]["place"] is not None]

    third_left = die_left + die_width / 3
    third_right = die_left + 2 * die_width / 3
    bus_in = {int(re.search(r"\[(\d+)\]", n).group(1)): n for n in placed if n.startswith("dac_bus_in")}
    bus_out = {int(re.search(r"\[(\d+)\]", n).group(1)): n for n in placed if n.startswith("dac_bus_out")}
    report.check(len(bus_in) == 512 and all(edge_of(n) == "north" for n in bus_in.values()),
                 f"dac_bus_in on the north edge ({len(bus_in)} pins)")
    report.check(len(bus_out) == 512 and all(edge_of(n) == "south" for n in bus_out.values()),
                 f"dac_bus_out on the south edge ({len(bus_out)} pins)")
    bus_x = [pin_centre(n)[0] for n in list(bus_in.values()) + list(bus_out.values())]
    if bus_x:
        report.check(min(bus_x) >= third_left and max(bus_x) <= third_right,
                     f"bus band {min(bus_x):.2f} to {max(bus_x):.2f} um inside the middle third "
                     f"({third_left:.2f} to {third_right:.2f} um)")
    misaligned = [bit for bit in bus_in if bit in bus_out
                  and abs(pin_centre(bus_in[bit])[0] - pin_centre(bus_out[bit])[0]) > 0.001]
    report.check(not misaligned and set(bus_in) == set(bus_out),
                 f"bit i of dac_bus_in and dac_bus_out at the same x ({len(misaligned)} differ)")

    west = [n for n in placed if n.split("[")[0].startswith(WEST_PREFIXES) or n in WEST_PREFIXES]
    wrong_west = [n for n in west if edge_of(n) != "west"]
    report.check(not wrong_west, f"symbol input, AXI, clock, reset and scan pins on the west edge "
                 f"({len(west)} pins, {len(wrong_west)} elsewhere{': ' + ', '.join(wrong_west[:4]) if wrong_west else ''})")
    sym_out = [n for n in placed if n.startswith("sym_out_")]
    wrong_east = [n for n in sym_out if edge_of(n) != "east" or pin_centre(n)[1] > die_bottom + die_height / 3]
    report.check(sym_out and not wrong_east,
                 f"sym_out_ pins on the southern third of the east edge ({len(sym_out)} pins, {len(wrong_east)} elsewhere)")
    eco_pins = [n for n in placed if edge_of(n) == "south" and pin_centre(n)[0] > third_right]
    report.check(not eco_pins, f"no pin in the east third of the south edge ({len(eco_pins)} found)")

    # MACROS
    keepout = float(settings.get("ECO_KEEPOUT_DEPTH", "0"))
    column_reach = 2 * 17.0 + float(settings.get("SRAM_CHANNEL", "0")) + 4.0
    bus_left = min(bus_x) if bus_x else third_left
    bus_right = max(bus_x) if bus_x else third_right
    macros = []
    for name, component in design["components"].items():
        macro = lef.get(component["master"])
        if macro and macro["class"].startswith("BLOCK") and component["place"]:
            width, height = macro["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["place"][0] / dbu, component["place"][1] / dbu
            macros.append((name, component, macro, (x, y, x + width, y + height)))
    report.check(len(macros) == 34, f"{len(macros)} SRAM macros placed (34 expected)")

    in_band = [m[0] for m in macros if m[3][2] > bus_left and m[3][0] < bus_right]
    report.check(not in_band, f"no macro in the bus band ({len(in_band)} found)")
    in_eco = [m[0] for m in macros if m[3][2] > third_right and m[3][1] < core_bottom + keepout]
    report.check(not in_eco, f"no macro in the east third of the south edge, {keepout:g} um deep ({len(in_eco)} found)")

    off_column = []
    wrong_facing = []
    for name, component, macro, box in macros:
        west_side = box[0] <= core_left + column_reach
        east_side = box[2] >= core_right - column_reach
        if not (west_side or east_side):
            off_column.append(name)
            continue
        # Pins at the master's left edge face west unmirrored and east when mirrored.
        pins_left = all(x < macro["size"][0] / 2 for x in macro["pin_x"])
        mirrored = component["orient"] in ("FN", "S")
        faces = "west" if pins_left != mirrored else "east"
        if faces != ("east" if west_side else "west"):
            wrong_facing.append(f"{name} ({component['orient']})")
    report.check(not off_column, f"every macro in a column at the west or east edge ({len(off_column)} away)")
    report.check(not wrong_facing, f"every macro's pins face the logic ({len(wrong_facing)} wrong"
                 f"{': ' + ', '.join(wrong_facing[:3]) if wrong_facing else ''})")

    # BUS STAGES
    depth = float(settings.get("BUS_STAGE_DEPTH", "0"))
    for label, pattern, near_north in (("stage 1", r"u_bus_stages\W+north_stage", True),
                                       ("stage 2", r"u_bus_stages\W+bus_out", False)):
        flops = [c for name, c in design["components"].items()
                 if re.search(pattern, name) and SCAN_CELL.match(c["master"]) and c["place"]]
        heights = [c["place"][1] / dbu for c in flops]
        if near_north:
            outside = [y for y in heights if y < core_top - depth - 0.27]
        else:
            outside = [y for y in heights if y > core_bottom + depth]
        report.check(len(flops) == 512 and not outside,
                     f"bus {label}: {len(flops)} flops, {len(outside)} farther than {depth:g} um from the "
                     f"{'north' if near_north else 'south'} edge")

    # ROUTING LAYERS
    numbers = {layer: layer_number(layer) for layer in design["layers"]}
    high = sorted(layer for layer, number in numbers.items() if number is None or number > TOP_LAYER)
    report.check(not high, f"shapes and pins on M1 to M7 only ({', '.join(high) if high else 'none above'})")
    report.check(layer_number(settings.get("MAX_ROUTING_LAYER")) is not None
                 and layer_number(settings.get("MAX_ROUTING_LAYER")) <= TOP_LAYER,
                 f"MAX_ROUTING_LAYER setting {settings.get('MAX_ROUTING_LAYER')}")

    # SCAN CHAINS
    components = design["components"]
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance != "PIN" and pin in ("QN", "Y", "GCLK", "Q"):
                drivers[net] = (instance, pin)

    # The clock of a flop is the port that its clock net leads back to,
    # through buffers and clock gates.
    clock_of_net = {}

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        path = []
        clock = None
        for _ in range(64):
            if net is None:
                break
            if net in clock_of_net:
                clock = clock_of_net[net]
                break
            path.append(net)
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN"]
            if ports:
                clock = ports[0]
                break
            driver = drivers.get(net)
            if driver is None:
                break
            net = net_of.get((driver[0], "A")) or net_of.get((driver[0], "CLK"))
        for visited in path:
            clock_of_net[visited] = clock
        return clock

    # Repair may have put buffers or inverters into a chain, so each step
    # follows them to the next scan input.
    def reached(net):
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" and SCAN_CELL.match(master):
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    queue.append(net_of.get((inst, "Y")))
        return found, ports

    chains = []
    for index in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        seen = set()
        ends_at_port = False
        while net is not None:
            next_flops, ports = reached(net)
            if f"scan_out[{index}]" in ports:
                ends_at_port = True
            if len(next_flops) != 1 or next_flops[0] in seen:
                break
            seen.add(next_flops[0])
            flops.append(next_flops[0])
            net = net_of.get((next_flops[0], "QN"))
        chains.append((index, flops, ends_at_port))

    scan_flops = [name for name, c in components.items() if SCAN_CELL.match(c["master"])]
    stitched = sum(len(flops) for _, flops, _ in chains)
    report.check(stitched == len(scan_flops) and stitched > 0,
                 f"{stitched} of {len(scan_flops)} scan flops on the {SCAN_CHAINS} chains")
    open_chains = [index for index, flops, ends in chains if not flops or not ends]
    report.check(not open_chains, f"every chain runs from scan_in to scan_out ({len(open_chains)} open)")

    # The functional mode times scan_in and scan_out at 267 ps, which leaves
    # room for a short wire only, so both ends of a chain must sit by its pins.
    def reach(flop, port):
        if port not in pins or pins[port]["place"] is None or not components[flop]["place"]:
            return float("inf")
        x, y = pin_centre(port)
        return abs(components[flop]["place"][0] / dbu - x) + abs(components[flop]["place"][1] / dbu - y)

    far_ends = []
    worst_reach = 0.0
    for index, flops, _ in chains:
        if not flops:
            continue
        for flop, port in ((flops[0], f"scan_in[{index}]"), (flops[-1], f"scan_out[{index}]")):
            distance = reach(flop, port)
            worst_reach = max(worst_reach, distance)
            if distance > CHAIN_END_REACH:
                far_ends.append(f"{port} {distance:.0f} um")
    report.check(not far_ends, f"chain ends within {CHAIN_END_REACH:g} um of their scan pins (worst {worst_reach:.1f} um"
                 f"{', ' + ', '.join(far_ends[:4]) if far_ends else ''})")

    domains = defaultdict(list)
    mixed = []
    for index, flops, _ in chains:
        if not flops:
            continue
        clocks = {clock_of(flop) for flop in flops}
        if len(clocks) > 1:
            mixed.append(index)
        domains[next(iter(clocks)) if len(clocks) == 1 else "mixed"].append((index, len(flops)))
    report.check(not mixed, f"no chain changes clock ({len(mixed)} mixed)")
    for clock, members in sorted(domains.items(), key=lambda item: str(item[0])):
        lengths = [length for _, length in members]
        summary = ", ".join(f"{index}:{length}" for index, length in members)
        if len(members) > 1 and max(lengths) > 0:
            spread = (max(lengths) - min(lengths)) / max(lengths)
            report.check(spread <= CHAIN_BALANCE,
                         f"{clock} chains balanced within {CHAIN_BALANCE:.0%} (spread {spread:.1%}; {summary})")
        else:
            report.note(f"{clock} has {len(members)} chain of its own ({summary})")
    all_lengths = [len(flops) for _, flops, _ in chains if flops]
    if all_lengths:
        spread = (max(all_lengths) - min(all_lengths)) / max(all_lengths)
        report.note(f"all {SCAN_CHAINS} chains together spread {spread:.1%}, as one clock's flops "
                    "cannot join another's chain")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
