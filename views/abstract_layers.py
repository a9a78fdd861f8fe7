#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="supply pins on one layer, obstructions on the layers given")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--blocked-layers", nargs="+", required=True)
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    out = []
    in_supply_pin = False
    in_obstruction = False
    keep_layer = True
    pin_lines = []
    supply_shapes = 0
    blocked = set()

    for line in lines:
        word = line.split()
        if word[:1] == ["PIN"]:
            pin_lines = [line]
            in_supply_pin = None
            continue
        if pin_lines:
            pin_lines.append(line)
            if word[:1] == ["USE"]:
                in_supply_pin = word[1] in ("POWER", "GROUND")
            if word[:1] == ["END"] and len(word) == 2 and pin_lines[0].split()[1] == word[1]:
                if in_supply_pin:
                    kept, shapes = supply_layer_only(pin_lines, args.supply_layer)
                    supply_shapes += shapes
                    out.extend(kept)
                else:
                    out.extend(pin_lines)
                pin_lines = []
            continue
        if word[:1] == ["OBS"]:
            in_obstruction = True
            out.append(line)
            continue
        if in_obstruction:
            if word[:1] == ["END"]:
                in_obstruction = False
                out.append(line)
            elif word[:1] == ["LAYER"]:
                keep_layer = word[1] in args.blocked_layers
                if keep_layer:
                    blocked.add(word[1])
                    out.append(line)
            elif keep_layer:
                out.append(line)
            continue
        out.append(line)

    missing = set(args.blocked_layers) - blocked
    if missing:
        sys.exit(f"abstract: no obstruction on {' '.join(sorted(missing))}")
    if not supply_shapes:
        sys.exit(f"abstract: no supply pin shape on {args.supply_layer}")
    with open(args.target, "w") as target:
        target.write("\n".join(out) + "\n")


def supply_layer_only(pin_lines, layer):
    kept = []
    shapes = 0
    keep = True
    for line in pin_lines:
        word = line.split()
        if word[:1] == ["LAYER"]:
            keep = word[1] == layer
        elif word[:1] in (["END"], ["PORT"]):
            keep = True
        if keep:
            kept.append(line)
            if word[:1] == ["RECT"]:
                shapes += 1
    return kept, shapes


if __name__ == "__main__":
    main()
