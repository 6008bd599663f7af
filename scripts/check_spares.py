#!/usr/bin/env python3
"""Check the spare cell groups of a placed or routed DEF against the spare plan, for metal-only ECOs."""

import argparse
import collections
import fnmatch
import json
import os
import pathlib
import re
import statistics
import sys
import tomllib

import numpy

ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
                    "COMPONENTMASKSHIFT"}
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")
PLAN_FILE = pathlib.Path(__file__).resolve().with_name("spare_plan.toml")
OUTPUT_PINS = ("Y", "QN", "L", "H")


class ReadError(ValueError):
    pass


class Plan:
    """The spare plan of one block, read from a table of the plan."""

    def __init__(self, table):
        try:
            self.designs = list(table["designs"])
            self.radius = float(table["radius_um"])
            self.mesh_step = float(table["mesh_step_um"])
            self.site_height = dict(table["site_height_um"])
            self.lef = list(table["lef"])
            self.roles = dict(table["roles"])
            self.pins = {master: tuple(tuple(pins) for pins in entry) for master, entry in table["pins"].items()}
            self.tie_role = table["tie"]["role"]
            self.tie_pin = table["tie"]["pin"]
            self.grid_pattern = table["groups"]["grid"]
            self.grid_group = re.compile(self.grid_pattern + "$")
            self.units = {unit: tuple(prefixes) for unit, prefixes in table["units"].items()}
            self.extra_groups = {group: (entry["unit"], float(entry["limit_um"]))
                                 for group, entry in table["extra_groups"].items()}
            self.clock = dict(table["clock"])
            for key in ("port", "used_ports", "flop_pin", "buffer_prefix", "buffer_master", "buffer_input",
                        "registers", "tree_buffers", "tree_buffer_input", "gates", "gate_input"):
                self.clock[key]
        except (KeyError, TypeError, ValueError) as error:
            raise ReadError(f"spare plan: {error!r}") from None
        for master in sorted(set(self.roles.values()) - self.pins.keys()):
            raise ReadError(f"spare plan: master {master} has no pins entry")
        for group, (unit, _) in self.extra_groups.items():
            if unit not in self.units:
                raise ReadError(f"spare plan: {group} stands beside {unit}, which has no prefixes")

    def kind_of(self, group):
        return self.extra_groups[group][0] if group in self.extra_groups else "grid"

    def buffer_of(self, group):
        return self.clock["buffer_prefix"] + group

    def clock_input(self, master):
        """The input pin through which a clock walk passes a cell of this master, or None."""
        if fnmatch.fnmatchcase(master, self.clock["tree_buffers"]):
            return self.clock["tree_buffer_input"]
        if fnmatch.fnmatchcase(master, self.clock["gates"]):
            return self.clock["gate_input"]
        return None


def read_plan(path):
    try:
        with open(path, "rb") as handle:
            return Plan(tomllib.load(handle))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"spare plan: {error}") from None


def unescape(name):
    return name.replace("\\", "")


def group_of(instance):
    return instance.rpartition("_")[0]


class Layout:
    def __init__(self, units):
        self.design = None
        self.units = None
        self.rows = []
        self.spares = {}
        self.unit_prefixes = units
        self.blocks = {kind: [] for kind in units}
        self.masters = {}
        self.net_members = {}
        self.pin_net = {}

    def add_component(self, words):
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"cannot read the component entry '{' '.join(words[:4])}'")
        name = unescape(words[1])
        self.masters[name] = words[2]
        kind = next((kind for kind, prefixes in self.unit_prefixes.items() if name.startswith(prefixes)), None)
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
        self.net_members[name] = members
        for member in members:
            self.pin_net[member] = name

    def um(self, point):
        return point[0] / self.units, point[1] / self.units


def read_def(path, units):
    """Rows, components, spare and unit places and every net's connections, read a line at a time."""
    layout = Layout(units)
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
                if keyword == "DESIGN" and len(words) >= 2:
                    layout.design = words[1]
                elif keyword == "UNITS":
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
    if layout.design is None:
        raise ReadError("no DESIGN")
    if layout.units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise ReadError(f"no {needed} section")
    if not layout.rows:
        raise ReadError("no ROW")
    return layout


def read_masters(paths):
    """Width and height in um of every macro in the LEF files, and the output pins of each."""
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                elif macro and words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return sizes, outputs


def row_rectangles(layout, plan, failures):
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
        height = heights.get(site, plan.site_height.get(site))
        if height is None:
            failures.append(f"{name}: cannot tell the height of site {site}")
            continue
        x0, y0 = layout.um((x, y))
        rectangles.append((x0, y0, x0 + width / layout.units, y0 + height))
    return rectangles


def worst_point(rectangles, positions, step):
    """The mesh point of the rows farthest (Manhattan) from its nearest group position."""
    xs, ys = [], []
    for x0, y0, x1, y1 in rectangles:
        along = x0 + step * numpy.arange(int((x1 - x0) / step) + 1)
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


class TraceError(ValueError):
    pass


def net_driver(layout, outputs, net):
    """The one cell output on a net, else its port, else None."""
    drivers = []
    ports = []
    for instance, pin in layout.net_members.get(net, ()):
        if instance == "PIN":
            ports.append(pin)
            continue
        if instance not in layout.masters:
            raise TraceError(f"net {net} joins {instance}, which is no component")
        master = layout.masters[instance]
        if master not in outputs:
            raise TraceError(f"cannot tell the driver of net {net}: {master} of {instance} is in no LEF file")
        if pin in outputs[master]:
            drivers.append((instance, pin))
    if len(drivers) > 1:
        raise TraceError(f"net {net} has {len(drivers)} drivers: "
                         f"{', '.join(f'{instance} {pin}' for instance, pin in drivers)}")
    if drivers:
        return drivers[0]
    if ports:
        return ("PIN", ports[0])
    return None


def trace_clock(layout, plan, outputs, net):
    """The cells from a net back to its source, through tree buffers and clock gates.

    Returns the (net, instance, master) steps and the port reached, or None where the
    walk stops at another cell or at a net without a driver.
    """
    steps = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = net_driver(layout, outputs, net)
        if driver is None:
            return steps, None
        instance, _ = driver
        if instance == "PIN":
            return steps, driver[1]
        master = layout.masters[instance]
        steps.append((net, instance, master))
        through = plan.clock_input(master)
        if through is None:
            return steps, None
        net = layout.pin_net.get((instance, through))
    return steps, None


def check_clocks(layout, plan, outputs, groups, used):
    """Each group's flops on their own buffer, fed from a leaf that the plan allows."""
    clock = plan.clock
    failures = []
    feeds = {}
    for group, cells in sorted(groups.items()):
        flops = [f"{group}_{role}" for role, (master, _) in sorted(cells.items())
                 if plan.pins.get(master, ((), (), ()))[2] == (clock["flop_pin"],)]
        if not flops:
            continue
        buffer = plan.buffer_of(group)

        # the group's own buffer
        buffer_net = None
        for flop in flops:
            net = layout.pin_net.get((flop, clock["flop_pin"]))
            if net is None:
                continue
            driver = net_driver(layout, outputs, net)
            if driver is None:
                failures.append(f"{flop}: {clock['flop_pin']} is on net {net}, which has no driver")
            elif driver[0] != buffer:
                source = f"port {driver[1]}" if driver[0] == "PIN" else f"{driver[0]} ({layout.masters[driver[0]]})"
                failures.append(f"{flop}: {clock['flop_pin']} is on net {net} from {source}, "
                                f"not on its clock buffer {buffer}")
            else:
                buffer_net = net
        if buffer_net is None:
            continue
        master = layout.masters[buffer]
        if master != clock["buffer_master"]:
            failures.append(f"{buffer}: master {master}, expected {clock['buffer_master']}")
        for instance, pin in layout.net_members[buffer_net]:
            if instance != buffer and (instance, pin) not in [(flop, clock["flop_pin"]) for flop in flops]:
                failures.append(f"{buffer}: drives {instance} {pin}, which is no spare flop of {group}")

        # the leaf that feeds it
        feed = layout.pin_net.get((buffer, clock["buffer_input"]))
        if feed is None:
            failures.append(f"{buffer}: input {clock['buffer_input']} is unconnected")
            continue
        steps, port = trace_clock(layout, plan, outputs, feed)
        used_group = any(flop in used for flop in flops)
        gates = [instance for _, instance, master in steps if fnmatch.fnmatchcase(master, clock["gates"])]
        feeds[group] = {"buffer": buffer, "net": feed, "driver": steps[0][1] if steps else None,
                        "gate": gates[0] if gates else None, "port": port, "used": used_group}
        registers = [instance for instance, pin in layout.net_members[feed]
                     if pin == clock["flop_pin"] and not instance.startswith("spare_")
                     and fnmatch.fnmatchcase(layout.masters.get(instance, ""), clock["registers"])]
        ports = clock["used_ports"] if used_group else [clock["port"]]
        if not steps:
            failures.append(f"{buffer}: fed from {feed}, which has no driver but port {port}" if port
                            else f"{buffer}: fed from {feed}, which has no driver")
        elif not fnmatch.fnmatchcase(steps[0][2], clock["tree_buffers"]):
            failures.append(f"{buffer}: fed from {feed}, which {steps[0][1]} ({steps[0][2]}) drives, "
                            f"not a tree buffer")
        elif not registers:
            failures.append(f"{buffer}: fed from {feed}, which clocks no register")
        elif port is None:
            failures.append(f"{buffer}: fed from {feed}, whose tree stops at {steps[-1][1]} ({steps[-1][2]}) "
                            f"before a port")
        elif port not in ports:
            failures.append(f"{buffer}: fed from {feed}, a leaf of {port}, not of {' or '.join(ports)}")
        elif not gates and not used_group:
            failures.append(f"{buffer}: fed from {feed}, a free-running leaf of {port}, not a gated one")

    for name in sorted(layout.masters):
        if name.startswith(plan.clock["buffer_prefix"] + "spare_"):
            if name[len(plan.clock["buffer_prefix"]):] not in groups:
                failures.append(f"{name}: clock buffer of no spare group")
    return failures, feeds


def check(layout, plan, sizes, outputs, radius, used=frozenset()):
    failures = []

    # naming and contents
    groups = {}
    for name, (master, point) in sorted(layout.spares.items()):
        group, _, role = name.rpartition("_")
        if not (plan.grid_group.match(group) or group in plan.extra_groups):
            failures.append(f"{name}: not in a spare group of the plan")
            continue
        if role not in plan.roles:
            failures.append(f"{name}: {role} is not a spare role")
            continue
        groups.setdefault(group, {})[role] = (master, point)
        if master != plan.roles[role]:
            failures.append(f"{name}: master {master}, expected {plan.roles[role]}")
        if point is None:
            failures.append(f"{name}: not placed")
    for group, cells in sorted(groups.items()):
        for role in plan.roles:
            if role not in cells:
                failures.append(f"{group}: {role} is missing")
    for group in plan.extra_groups:
        if group not in groups:
            failures.append(f"{group}: group is missing")
    if not any(plan.grid_group.match(group) for group in groups):
        failures.append(f"no grid group ({plan.grid_pattern})")

    # ties
    for group, cells in sorted(groups.items()):
        tie = f"{group}_{plan.tie_role}"
        tie_net = layout.pin_net.get((tie, plan.tie_pin))
        if plan.tie_role in cells and tie_net is None:
            failures.append(f"{tie}: output {plan.tie_pin} is unconnected")
        if tie_net is not None:
            for instance, pin in layout.net_members[tie_net]:
                if (instance, pin) == (tie, plan.tie_pin):
                    continue
                if instance == "PIN":
                    failures.append(f"{group}: tie net {tie_net} reaches port {pin}")
                elif group_of(instance) != group:
                    failures.append(f"{group}: tie net {tie_net} reaches {instance} {pin} outside the group")
                elif pin in (outputs or {}).get(layout.masters.get(instance), ()):
                    failures.append(f"{group}: tie net {tie_net} has a second driver, {instance} {pin}")
        for role, (master, _) in cells.items():
            if master not in plan.pins:
                continue
            instance = f"{group}_{role}"
            tied, open_pins, connected = plan.pins[master]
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

    # clocks of the spare flops, once the LEF files give the drivers
    feeds = {}
    if outputs is not None:
        try:
            found, feeds = check_clocks(layout, plan, outputs, groups, used)
            failures += found
        except TraceError as error:
            failures.append(f"clock: {error}")

    # coverage
    rectangles = row_rectangles(layout, plan, failures)
    worst = None
    if not positions:
        failures.append("coverage: no placed spare group")
    elif rectangles:
        worst = worst_point(rectangles, positions, plan.mesh_step)
        (x, y), distance, nearest = worst
        if distance > radius:
            failures.append(f"coverage: point ({x:.2f}, {y:.2f}) um is {distance:.1f} um from the nearest group "
                            f"({nearest}), more than {radius:g} um")

    # extra groups
    for group, (kind, limit) in plan.extra_groups.items():
        if group not in positions:
            continue
        points = [layout.um(point) for point in layout.blocks[kind]]
        if not points:
            failures.append(f"{group}: no {' or '.join(plan.units[kind])} instance to place the group against")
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
               "masters": collections.Counter(masters), "sizes": sizes, "used": used_masters, "feeds": feeds}
    return failures, figures


def table(header, rows, right=()):
    """A simple reStructuredText table, with the columns named in right aligned right."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:>{width}}" if index in right else f"{cell:<{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_summary(path, def_path, plan, figures):
    positions = figures["positions"]
    extras = list(plan.extra_groups)
    order = sorted(positions, key=lambda group: (extras.index(group) if group in extras else -1, group))
    sizes = figures["sizes"]
    cells = [(master, count, f"{count * sizes[master][0] * sizes[master][1]:.2f}")
             for master, count in sorted(figures["masters"].items())]
    cells.append(("all", figures["cells"], f"{figures['area']:.2f}"))
    lines = [f".. generated by scripts/check_spares.py from {def_path}, do not edit", ""]
    lines += table(("cell", "count", "area (um2)"), cells, right=(1, 2)) + [""]

    rows = []
    for group in order:
        x, y = positions[group]
        feed = figures["feeds"].get(group, {})
        net = f"``{feed['net']}``" if feed.get("net") else ""
        gate = f"``{feed['gate']}``" if feed.get("gate") else "free-running"
        rows.append((group, plan.kind_of(group), f"{x:.2f}", f"{y:.2f}", net, gate))
    lines += table(("group", "kind", "x (um)", "y (um)", "clock buffer fed from", "behind clock gate"), rows,
                   right=(2, 3))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--plan", default=str(PLAN_FILE), help="spare plan (TOML), by default %(default)s")
    parser.add_argument("--radius", type=float,
                        help="largest Manhattan distance in um from a row point to a group, instead of the plan's")
    parser.add_argument("--summary", help="reStructuredText tables of the spare cells and the group positions")
    parser.add_argument("--used", help="plan of a metal-only change (JSON with 'flop' and 'cells'): "
                        "the spares that it takes into the logic")
    parser.add_argument("--lef", action="append",
                        help="LEF with the spare masters, instead of the plan's libraries under FLOW_HOME")
    args = parser.parse_args()

    failures = []
    try:
        plan = read_plan(args.plan)
    except ReadError as error:
        print(f"FAIL: {args.plan}: {error}")
        print("spare check: failed")
        return 1

    lef_files = args.lef
    if not lef_files:
        if os.environ.get("FLOW_HOME"):
            lef_files = [os.path.join(os.environ["FLOW_HOME"], path) for path in plan.lef]
        else:
            failures.append("lef: FLOW_HOME is not set and no --lef is given")
    sizes = outputs = None
    if lef_files:
        try:
            sizes, outputs = read_masters(lef_files)
        except OSError as error:
            failures.append(f"lef: {error}")

    try:
        layout = read_def(args.def_file, plan.units)
    except (OSError, ReadError) as error:
        failures.append(f"{args.def_file}: {error}")
        layout = None
    if layout is not None and layout.design not in plan.designs:
        failures.append(f"{args.def_file}: design {layout.design} is not one of the plan's "
                        f"({', '.join(plan.designs)})")
        layout = None

    used = set()
    if args.used:
        try:
            with open(args.used) as handle:
                change = json.load(handle)
            used = {change["flop"], *change["cells"].values()}
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{args.used}: {error!r}")

    radius = plan.radius if args.radius is None else args.radius
    if layout is not None:
        found, figures = check(layout, plan, sizes, outputs, radius, frozenset(used))
        failures += found
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("spare check: failed")
        return 1

    (x, y), distance, _ = figures["worst"]
    print(f"spares: {figures['groups']} groups, {figures['cells']} cells, {figures['area']:.1f} um2, "
          f"worst point {distance:.1f} um from a group at ({x:.2f}, {y:.2f}) um")

    feeds = figures["feeds"]
    flop_count = sum(count for master, count in figures["masters"].items()
                     if plan.pins.get(master, ((), (), ()))[2] == (plan.clock["flop_pin"],))
    gates = {feed["gate"] for feed in feeds.values() if feed["gate"]}
    free_running = sum(1 for feed in feeds.values() if not feed["gate"])
    leaves = {feed["net"] for feed in feeds.values()}
    print(f"spare clocks: {flop_count} flops on {len(feeds)} buffers, fed from {len(leaves)} "
          f"{'leaf' if len(leaves) == 1 else 'leaves'} behind {len(gates)} clock "
          f"{'gate' if len(gates) == 1 else 'gates'}, {free_running} free-running")
    for group, feed in sorted(feeds.items()):
        behind = f"behind {feed['gate']}" if feed["gate"] else "free-running"
        print(f"  {feed['buffer']} fed from {feed['net']} ({feed['driver']}, {behind}, port {feed['port']})"
              f"{', used' if feed['used'] else ''}")
    if args.used:
        used_count = sum(figures["used"].values())
        print(f"spares used: {used_count}, free: {figures['cells'] - used_count}")
        for master in sorted(figures["masters"]):
            print(f"  {master:<22} used {figures['used'].get(master, 0):>3}, "
                  f"free {figures['masters'][master] - figures['used'].get(master, 0):>3}")
    if args.summary:
        write_summary(args.summary, args.def_file, plan, figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
