#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top module turned into plain wires."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"drop_ports: module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        raise SystemExit(f"drop_ports: {args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            raise SystemExit(f"drop_ports: no single output declaration of {port}")
    head = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as output:
        output.write(head + body + text[body_end:])


if __name__ == "__main__":
    main()
