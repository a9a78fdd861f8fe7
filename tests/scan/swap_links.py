#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which two flops of different chains take each other's scan input."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append(name)
    return chains


def scan_input(text, name):
    pattern = r"SDFH\w+\s+\\?%s\s+\([^;]*?\.SI\(([^()]+)\)" % re.escape(name)
    match = re.search(pattern, text)
    if match is None:
        sys.exit("no scan flop %s in the netlist" % name)
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=3, help="first chain")
    parser.add_argument("--second", type=int, default=12, help="second chain")
    parser.add_argument("--position", type=int, default=400)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    first = chains[args.first][args.position]
    second = chains[args.second][args.position]
    text = open(args.netlist).read()

    # at one position in both chains the lengths stay as listed, so only the data can tell
    first_link = scan_input(text, first)
    second_link = scan_input(text, second)
    first_net = first_link.group(1)
    second_net = second_link.group(1)
    edits = sorted([(first_link.start(1), first_link.end(1), second_net),
                    (second_link.start(1), second_link.end(1), first_net)], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]

    open(args.out, "w").write(text)
    print("swapped the scan inputs of %s (chain %d) and %s (chain %d) at position %d" % (
        first, args.first, second, args.second, args.position))


if __name__ == "__main__":
    main()
