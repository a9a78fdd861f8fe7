#!/usr/bin/env python3
"""Writes a copy of a placed DEF with four faults that the floorplan check must find."""

import re
import sys


def main(source, target):
    text = open(source).read()

    # one east through-bus pin half a pitch off its west partner
    pin = re.search(r"(- thru_e_data\[7\] .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", text, re.S)
    text = text[:pin.start(2)] + str(int(pin.group(2)) + 288) + text[pin.end(2):]

    # the first data SRAM left unmirrored
    sram = re.search(r"(- \S+ fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )FN", text)
    text = text[:sram.start()] + sram.group(1) + "N" + text[sram.end():]

    # the first tag SRAM turned about its vertical axis, so its pins face away from the channel
    tag = re.search(r"(- \S+ fakeram7_256x34 \+ FIXED \( -?\d+ -?\d+ \) )(F?N)\b", text)
    turned = "N" if tag.group(2) == "FN" else "FN"
    text = text[:tag.start()] + tag.group(1) + turned + text[tag.end():]

    # one scan input taken off its chain
    nets = text.index("\nNETS ")
    link = re.compile(r" \( \S+ SI \)").search(text, nets)
    text = text[:link.start()] + text[link.end():]

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
