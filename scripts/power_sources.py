#!/usr/bin/env python3
"""Feed points of the sign-off's IR analysis, where the chip's horizontal M8
straps cross the block's M7 supply straps, as TOML lines for [power]."""

import argparse
import re
import sys

# the chip's M8 straps are 20 um apart, alternating VDD and VSS from VDD at 8.5 um
STRAP_PITCH = 20.0
FIRST_STRAP = 8.5
NETS = ("VDD", "VSS")


def stripes(text):
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                             text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    found = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        if name not in NETS:
            continue
        found[name] = sorted({int(x) / dbu for x, y0, y1 in re.findall(
            r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", net)})
    for name in NETS:
        if not found.get(name):
            raise ValueError(f"no M7 stripe of {name}")
    return found, die[3] / dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            found, height = stripes(handle.read())
    except (OSError, ValueError) as error:
        sys.exit(f"power sources: {error}")

    rows = {name: [] for name in NETS}
    y = FIRST_STRAP
    index = 0
    while y <= height:
        rows[NETS[index % 2]].append(y)
        y += STRAP_PITCH
        index += 1
    for name in NETS:
        points = [f'["M7", {x:.3f}, {y:.1f}]' for y in rows[name] for x in found[name]]
        print(f"sources.{name} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
