#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models under the names of the threshold flavors that a netlist uses."""

import argparse
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s", re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^(`timescale[^\n]*\n)?(`celldefine\n)?module\s+(\w+).*?^endmodule[^\n]*\n(`endcelldefine\n)?",
                    re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    used = {}
    for base, flavor in CELL.findall(netlist):
        used.setdefault(flavor, set()).add(base)

    # every kit file repeats the same primitives, which may be defined only once
    primitives = {}
    modules = {}
    sources = sorted(name for name in os.listdir(args.kit) if name.endswith(".v"))
    for name in sources:
        text = open(os.path.join(args.kit, name)).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            if match.group(3).endswith(KIT_SUFFIX):
                modules.setdefault(match.group(3)[:-len(KIT_SUFFIX)], match.group(0))

    missing = []
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.writelines(primitives.values())
        for flavor in sorted(used):
            for base in sorted(used[flavor]):
                if base not in modules:
                    missing.append("%s_ASAP7_75t_%s" % (base, flavor))
                    continue
                out.write(modules[base].replace(KIT_SUFFIX, "_ASAP7_75t_" + flavor))
    for cell in missing:
        print("no kit model for %s" % cell)
    print("cell models: %d cells of %s into %s" % (
        sum(len(bases) for bases in used.values()) - len(missing), " ".join(sorted(used)), args.out))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
