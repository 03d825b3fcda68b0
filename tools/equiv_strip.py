#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", default=[])
parser.add_argument("--drop-module", action="append", default=[])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()


def module_span(text, name):
    start = re.search(rf"^module\s+{re.escape(name)}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"no module {name} in {args.netlist}")
    end = text.index("endmodule", start.start()) + len("endmodule")
    return start.start(), end


# BOXED UNITS
# A unit proved on its own is removed, and the reference's box file declares it.
for name in args.drop_module:
    start, end = module_span(text, name)
    text = text[:start] + text[end:]

# REMOVED PORTS
# A port becomes a plain wire, so the cells that drive it still connect.
for port in args.port:
    start, end = module_span(text, args.top)
    module = text[start:end]
    header_end = module.index(";")
    header, count = re.subn(rf"(,\s*{re.escape(port)}\b(?=\s*[,)]))|({re.escape(port)}\s*,\s*)",
                            "", module[:header_end], count=1)
    if count != 1:
        raise SystemExit(f"no port {port} in module {args.top}")
    body, count = re.subn(rf"^(\s*)output\b(.*?\b{re.escape(port)}\s*;)", r"\1wire\2",
                          module[header_end:], count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no output declaration of {port} in module {args.top}")
    text = text[:start] + header + body + text[end:]

with open(args.output, "w") as target:
    target.write(text)
