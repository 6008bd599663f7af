#!/usr/bin/env python3
"""Check the spare cell groups of a placed or routed DEF of dsce for metal-only ECOs."""

import argparse
import collections
import json
import os
import re
import statistics
import sys

import numpy

# contents of every spare group, instance name <group>_<role>
ROLES = {
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "inv0": "INVx1_ASAP7_75t_L",
    "inv1": "INVx1_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "buf0": "BUFx2_ASAP7_75t_L",
    "buf1": "BUFx2_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}

# pins of each master: on the tie-low net, open, connected elsewhere
PINS = {
    "SDFHx1_ASAP7_75t_R": (("D", "SE", "SI"), ("QN",), ("CLK",)),
    "NAND2x1_ASAP7_75t_L": (("A", "B"), ("Y",), ()),
    "NOR2x1_ASAP7_75t_L": (("A", "B"), ("Y",), ()),
    "INVx1_ASAP7_75t_L": (("A",), ("Y",), ()),
    "AOI21x1_ASAP7_75t_L": (("A1", "A2", "B"), ("Y",), ()),
    "OAI21x1_ASAP7_75t_L": (("A1", "A2", "B"), ("Y",), ()),
    "AOI22x1_ASAP7_75t_L": (("A1", "A2", "B1", "B2"), ("Y",), ()),
    "OAI22x1_ASAP7_75t_L": (("A1", "A2", "B1", "B2"), ("Y",), ()),
    "BUFx2_ASAP7_75t_L": (("A",), ("Y",), ()),
    "TIELOx1_ASAP7_75t_L": ((), (), ()),
    "TIEHIx1_ASAP7_75t_L": ((), ("H",), ()),
}
OUTPUT_PINS = ("Y", "QN", "L", "H")
TIE_ROLE = "tielo"
TIE_PIN = "L"

GRID_GROUP = re.compile(r"spare_g\d+$")
GRID_KIND = "grid"
BLOCKS = {
    "register block": ("u_regs.", "u_reg_bridge."),
    "rate control": ("u_rate_control.",),
}
EXTRA_GROUPS = {
    "spare_regs0": ("register block", 15.0),
    "spare_regs1": ("register block", 15.0),
    "spare_rc0": ("rate control", 30.0),
    "spare_rc1": ("rate control", 30.0),
}

RADIUS_UM = 20.0
MESH_STEP_UM = 0.5
SITE_HEIGHT_UM = {"asap7sc7p5t": 0.27}
LEF_FILES = [f"platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]

ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
                    "COMPONENTMASKSHIFT"}
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


class ReadError(ValueError):
    pass


def unescape(name):
    return name.replace("\\", "")


def group_of(instance):
    return instance.rpartition("_")[0]


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.spares = {}
        self.blocks = {kind: [] for kind in BLOCKS}
        self.net_members = {}
        self.pin_net = {}

    def add_component(self, words):
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"cannot read the component entry '{' '.join(words[:4])}'")
        name = unescape(words[1])
        kind = next((kind for kind, prefixes in BLOCKS.items() if name.startswith(prefixes)), None)
        if kind is None and not name.startswith("spare_"):
            return
        point = None
        for index, word in enumerate(words):
            if word in PLACEMENT:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    point = (int(words[index + 2]), int(words[index + 3]))
                except (IndexError, ValueError):
                    raise ReadError(f"cannot read the placement of component {name}") from None
        if name.startswith("spare_"):
            self.spares[name] = (words[2], point)
        elif point is not None:
            self.blocks[kind].append(point)

    def add_net(self, name, members):
        if not any(instance.startswith("spare_") for instance, _ in members):
            return
        self.net_members[name] = members
        for member in members:
            if member[0].startswith("spare_"):
                self.pin_net[member] = name

    def um(self, point):
        return point[0] / self.units, point[1] / self.units


def read_def(path):
    """Rows, spare and block components and the nets of spare pins, read a line at a time."""
    layout = Layout()
    section = None
    seen = set()
    entry = []
    net = None
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            if section is None:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                        raise ReadError(f"cannot read '{line.strip()}'")
                    layout.units = int(words[3])
                elif keyword == "ROW":
                    row = ROW.match(line.strip())
                    if not row:
                        raise ReadError(f"cannot read '{line.strip()}'")
                    name, site, x, y, count, step = row.groups()
                    layout.rows.append((name, site, int(x), int(y), int(count) * int(step)))
                elif keyword in ("COMPONENTS", "NETS") or keyword in SKIPPED_SECTIONS:
                    section = keyword
                    seen.add(keyword)
                continue

            if line.startswith("END ") and line.split()[:2] == ["END", section]:
                if entry or net is not None:
                    raise ReadError(f"unterminated entry at the end of {section}")
                section = None
                continue

            # components
            if section == "COMPONENTS":
                words = line.split()
                while ";" in words:
                    end = words.index(";")
                    layout.add_component(entry + words[:end])
                    entry = []
                    words = words[end + 1:]
                entry.extend(words)
                continue

            # nets, connections only
            if section == "NETS":
                if net is not None and net["attributes"]:
                    if line.rstrip().endswith(";"):
                        layout.add_net(net["name"], net["members"])
                        net = None
                    continue
                for word in line.split():
                    if net is None:
                        if word != "-":
                            raise ReadError(f"cannot read the net entry at '{line.strip()}'")
                        net = {"name": None, "members": [], "connection": None, "attributes": False}
                    elif net["attributes"]:
                        if word == ";":
                            layout.add_net(net["name"], net["members"])
                            net = None
                    elif net["connection"] is not None:
                        if word == ")":
                            if len(net["connection"]) < 2:
                                raise ReadError(f"cannot read a connection of net {net['name']}")
                            instance, pin = net["connection"][:2]
                            net["members"].append((unescape(instance), pin))
                            net["connection"] = None
                        else:
                            net["connection"].append(word)
                    elif net["name"] is None:
                        net["name"] = unescape(word)
                    elif word == "(":
                        net["connection"] = []
                    elif word == "+":
                        net["attributes"] = True
                    elif word == ";":
                        layout.add_net(net["name"], net["members"])
                        net = None
                    else:
                        raise ReadError(f"cannot read net {net['name']} at '{word}'")

    if section is not None:
        raise ReadError(f"the file ends inside {section}")
    if layout.units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise ReadError(f"no {needed} section")
    if not layout.rows:
        raise ReadError("no ROW")
    return layout


def read_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes


def row_rectangles(layout, failures):
    """Rows as (x0, y0, x1, y1) in um, with the site height taken from the row pitch."""
    heights = {}
    by_column = {}
    for _, site, x, y, _ in layout.rows:
        by_column.setdefault((site, x), set()).add(y)
    for (site, _), ys in by_column.items():
        ys = sorted(ys)
        for lower, upper in zip(ys, ys[1:]):
            pitch = (upper - lower) / layout.units
            heights[site] = min(heights.get(site, pitch), pitch)
    rectangles = []
    for name, site, x, y, width in layout.rows:
        height = heights.get(site, SITE_HEIGHT_UM.get(site))
        if height is None:
            failures.append(f"{name}: cannot tell the height of site {site}")
            continue
        x0, y0 = layout.um((x, y))
        rectangles.append((x0, y0, x0 + width / layout.units, y0 + height))
    return rectangles


def worst_point(rectangles, positions):
    """The mesh point of the rows farthest (Manhattan) from its nearest group position."""
    xs, ys = [], []
    for x0, y0, x1, y1 in rectangles:
        along = x0 + MESH_STEP_UM * numpy.arange(int((x1 - x0) / MESH_STEP_UM) + 1)
        along = along[along < x1]
        along = numpy.append(along, x1)
        for y in (y0, (y0 + y1) / 2, y1):
            xs.append(along)
            ys.append(numpy.full(along.size, y))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    names = sorted(positions)
    group_x = numpy.array([positions[name][0] for name in names])
    group_y = numpy.array([positions[name][1] for name in names])

    distance = numpy.empty(xs.size)
    nearest = numpy.empty(xs.size, dtype=int)
    chunk = 1 << 16
    for start in range(0, xs.size, chunk):
        stop = start + chunk
        table = numpy.abs(xs[start:stop, None] - group_x) + numpy.abs(ys[start:stop, None] - group_y)
        nearest[start:stop] = table.argmin(axis=1)
        distance[start:stop] = table[numpy.arange(table.shape[0]), nearest[start:stop]]
    worst = int(distance.argmax())
    return (float(xs[worst]), float(ys[worst])), float(distance[worst]), names[nearest[worst]]


def kind_of(group):
    return EXTRA_GROUPS[group][0] if group in EXTRA_GROUPS else GRID_KIND


def check(layout, sizes, radius, used=frozenset()):
    failures = []

    # naming and contents
    groups = {}
    for name, (master, point) in sorted(layout.spares.items()):
        group, _, role = name.rpartition("_")
        if not (GRID_GROUP.match(group) or group in EXTRA_GROUPS):
            failures.append(f"{name}: not in a spare group (spare_gNN, spare_regs0/1, spare_rc0/1)")
            continue
        if role not in ROLES:
            failures.append(f"{name}: {role} is not a spare role")
            continue
        groups.setdefault(group, {})[role] = (master, point)
        if master != ROLES[role]:
            failures.append(f"{name}: master {master}, expected {ROLES[role]}")
        if point is None:
            failures.append(f"{name}: not placed")
    for group, cells in sorted(groups.items()):
        for role in ROLES:
            if role not in cells:
                failures.append(f"{group}: {role} is missing")
    for group in EXTRA_GROUPS:
        if group not in groups:
            failures.append(f"{group}: group is missing")
    if not any(GRID_GROUP.match(group) for group in groups):
        failures.append("spare_gNN: no grid group")

    # ties
    for group, cells in sorted(groups.items()):
        tie = f"{group}_{TIE_ROLE}"
        tie_net = layout.pin_net.get((tie, TIE_PIN))
        if TIE_ROLE in cells and tie_net is None:
            failures.append(f"{tie}: output {TIE_PIN} is unconnected")
        if tie_net is not None:
            for instance, pin in layout.net_members[tie_net]:
                if (instance, pin) == (tie, TIE_PIN):
                    continue
                if instance == "PIN":
                    failures.append(f"{group}: tie net {tie_net} reaches port {pin}")
                elif group_of(instance) != group:
                    failures.append(f"{group}: tie net {tie_net} reaches {instance} {pin} outside the group")
                elif pin in OUTPUT_PINS:
                    failures.append(f"{group}: tie net {tie_net} has a second driver, {instance} {pin}")
        for role, (master, _) in cells.items():
            if master not in PINS:
                continue
            instance = f"{group}_{role}"
            tied, open_pins, connected = PINS[master]
            # a spare taken into the logic by a metal change has every pin in use
            if instance in used:
                for pin in tied + open_pins + connected:
                    net = layout.pin_net.get((instance, pin))
                    if net is None:
                        failures.append(f"{instance}: used, but {pin} is unconnected")
                    elif tie_net is not None and net == tie_net:
                        failures.append(f"{instance}: used, but {pin} is still on the tie net of {group}")
                continue
            for pin in tied:
                net = layout.pin_net.get((instance, pin))
                if net is None:
                    failures.append(f"{instance}: input {pin} is unconnected")
                elif tie_net is not None and net != tie_net:
                    failures.append(f"{instance}: input {pin} is on net {net}, not on the tie net of {group}")
            for pin in open_pins:
                net = layout.pin_net.get((instance, pin))
                if net is not None:
                    failures.append(f"{instance}: output {pin} is on net {net}")
            for pin in connected:
                if (instance, pin) not in layout.pin_net:
                    failures.append(f"{instance}: {pin} is unconnected")

    # group positions, from cell centres
    positions = {}
    for group, cells in groups.items():
        points = []
        for master, point in cells.values():
            if point is None:
                continue
            x, y = layout.um(point)
            width, height = sizes.get(master, (0.0, 0.0)) if sizes is not None else (0.0, 0.0)
            points.append((x + width / 2, y + height / 2))
        if points:
            positions[group] = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))

    # coverage
    rectangles = row_rectangles(layout, failures)
    worst = None
    if not positions:
        failures.append("coverage: no placed spare group")
    elif rectangles:
        worst = worst_point(rectangles, positions)
        (x, y), distance, nearest = worst
        if distance > radius:
            failures.append(f"coverage: point ({x:.2f}, {y:.2f}) um is {distance:.1f} um from the nearest group "
                            f"({nearest}), more than {radius:g} um")

    # extra groups
    for group, (kind, limit) in EXTRA_GROUPS.items():
        if group not in positions:
            continue
        points = [layout.um(point) for point in layout.blocks[kind]]
        if not points:
            failures.append(f"{group}: no {' or '.join(BLOCKS[kind])} instance to place the group against")
            continue
        centre = (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))
        x, y = positions[group]
        distance = abs(x - centre[0]) + abs(y - centre[1])
        if distance > limit:
            failures.append(f"{group}: {distance:.1f} um from the median of the {kind} at "
                            f"({centre[0]:.2f}, {centre[1]:.2f}) um, more than {limit:g} um")

    # area
    masters = [master for cells in groups.values() for master, _ in cells.values()]
    area = 0.0
    if sizes is not None:
        for master in sorted(set(masters) - sizes.keys()):
            failures.append(f"{master}: no SIZE in the LEF files")
        area = sum(sizes[master][0] * sizes[master][1] for master in masters if master in sizes)

    for instance in sorted(used - set(layout.spares)):
        failures.append(f"{instance}: listed as used, but no such spare cell")
    used_masters = collections.Counter(layout.spares[name][0] for name in used if name in layout.spares)
    figures = {"groups": len(groups), "cells": len(masters), "area": area, "worst": worst, "positions": positions,
               "masters": collections.Counter(masters), "sizes": sizes, "used": used_masters}
    return failures, figures


def write_summary(path, def_path, figures):
    positions = figures["positions"]
    extras = list(EXTRA_GROUPS)
    order = sorted(positions, key=lambda group: (extras.index(group) if group in extras else -1, group))
    sizes = figures["sizes"]
    cell_rule = "====================  =====  =========="
    lines = [
        f".. generated by scripts/check_spares.py from {def_path}, do not edit",
        "",
        cell_rule,
        f"{'cell':<20}  {'count':>5}  {'area (um2)':>10}",
        cell_rule,
    ]
    for master, count in sorted(figures["masters"].items()):
        width, height = sizes[master]
        lines.append(f"{master:<20}  {count:>5}  {count * width * height:>10.2f}")
    lines += [cell_rule, f"{'all':<20}  {figures['cells']:>5}  {figures['area']:>10.2f}", cell_rule, ""]
    rule = "===========  ==============  ========  ========"
    lines += [
        rule,
        f"{'group':<11}  {'kind':<14}  {'x (um)':>8}  {'y (um)':>8}",
        rule,
    ]
    for group in order:
        x, y = positions[group]
        lines.append(f"{group:<11}  {kind_of(group):<14}  {x:>8.2f}  {y:>8.2f}")
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--radius", type=float, default=RADIUS_UM,
                        help="largest Manhattan distance in um from a row point to a group")
    parser.add_argument("--summary", help="reStructuredText table of the group positions")
    parser.add_argument("--used", help="plan of a metal-only change (JSON with 'flop' and 'cells'): "
                        "the spares that it takes into the logic")
    parser.add_argument("--lef", action="append",
                        help="LEF with the spare masters, instead of the ASAP7 libraries under FLOW_HOME")
    args = parser.parse_args()

    failures = []
    lef_files = args.lef
    if not lef_files:
        if os.environ.get("FLOW_HOME"):
            lef_files = [os.path.join(os.environ["FLOW_HOME"], path) for path in LEF_FILES]
        else:
            failures.append("lef: FLOW_HOME is not set and no --lef is given")
    sizes = None
    if lef_files:
        try:
            sizes = read_sizes(lef_files)
        except OSError as error:
            failures.append(f"lef: {error}")

    try:
        layout = read_def(args.def_file)
    except (OSError, ReadError) as error:
        failures.append(f"{args.def_file}: {error}")
        layout = None

    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                plan = json.load(handle)
            used = {plan["flop"], *plan["cells"].values()}
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{args.used}: {error!r}")

    if layout is not None:
        found, figures = check(layout, sizes, args.radius, frozenset(used))
        failures += found
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("spare check: failed")
        return 1

    (x, y), distance, _ = figures["worst"]
    print(f"spares: {figures['groups']} groups, {figures['cells']} cells, {figures['area']:.1f} um2, "
          f"worst point {distance:.1f} um from a group at ({x:.2f}, {y:.2f}) um")
    if args.used:
        used_count = sum(figures["used"].values())
        print(f"spares used: {used_count}, free: {figures['cells'] - used_count}")
        for master in sorted(figures["masters"]):
            print(f"  {master:<22} used {figures['used'].get(master, 0):>3}, "
                  f"free {figures['masters'][master] - figures['used'].get(master, 0):>3}")
    if args.summary:
        write_summary(args.summary, args.def_file, figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
