import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

UNITS = [
    ("input and block forming", "#1f77b4", ["u_input", "u_block_former"]),
    ("colour conversion", "#17becf", ["u_color"]),
    ("transform trial", "#d62728", ["u_trial_transform"]),
    ("BP trial", "#ff7f0e", ["u_trial_bp"]),
    ("pattern trial", "#bcbd22", ["u_trial_pattern"]),
    ("midpoint trial", "#8c564b", ["u_trial_midpoint"]),
    ("mode select, rate control", "#e377c2", ["u_mode_select", "u_rate_control"]),
    ("reconstruction", "#2ca02c", ["u_recon"]),
    ("entropy coder", "#9467bd", ["u_entropy*"]),
    ("packer", "#000080", ["u_packer"]),
    ("register port", "#7fff00", ["u_regs", "u_reg_bridge", "u_cfg_rst_sync", "u_cfg_rst_clk_sync"]),
]
SRAM = ("SRAMs", "#505050")
OTHER = ("clock tree, unassigned cells", "#b4b4b4")

CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|cfg_clk_delay_)|_macro_clock_buffer")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_TRACED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 64

SCALE = 5.0
LEGEND_HEIGHT = 84


def unescape(name):
    return name.replace("\\", "")


def unit_of_name(name):
    head = re.split(r"[./]", unescape(name), maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head)
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(head, pattern) for pattern in patterns):
            return index
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    components = {}
    nets = []
    die = None
    dbu = None
    section = None
    net = None
    connecting = False
    statement = ""
    tuple_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue

            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                statement = text if text.startswith("-") else statement + " " + text
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place:
                    components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
                statement = ""
                continue

            if text.startswith("- "):
                words = text.split()
                net = (words[1], [])
                nets.append(net)
                connecting = True
            elif not (connecting and text.startswith("(")):
                connecting = False
            if connecting:
                body = text[2 + len(net[0]) + 1:] if text.startswith("- ") else text
                cut = re.search(r"[+;]", body)
                if cut:
                    body = body[:cut.start()]
                    connecting = False
                for instance, pin in tuple_pattern.findall(body):
                    if instance != "PIN":
                        net[1].append((instance, pin))

    if die is None or dbu is None or not components or not nets:
        sys.exit(f"{path}: no die area, units, components or nets found")
    return die, dbu, components, nets


# the netlist is flat, so only registers, clock gates and SRAMs carry their
# unit in their names. Every other cell takes the unit that most of its
# neighbours on signal nets already have, in rounds outward from the named
# cells, so a cell between two units goes with the one it is wired to most
def assign_units(components, nets):
    unit = {}
    skip = set()
    for name, (master, *_rest) in components.items():
        if master.startswith("fakeram"):
            unit[name] = "sram"
        elif PHYSICAL_MASTER.match(master) or CLOCK_CELL.search(unescape(name)):
            skip.add(name)
        else:
            found = unit_of_name(name)
            if found is not None:
                unit[name] = found
    seeded = len(unit)

    neighbours = collections.defaultdict(list)
    for net_name, pins in nets:
        if net_name.startswith("clknet") or len(pins) > FANOUT_LIMIT:
            continue
        members = sorted({instance for instance, pin in pins
                          if pin not in NOT_TRACED_PINS and instance in components and instance not in skip})
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    pending = [name for name in components if name not in unit and name not in skip]
    while pending:
        decided = {}
        for name in pending:
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if other in unit and unit[other] != "sram")
            if votes:
                decided[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not decided:
            break
        unit.update(decided)
        pending = [name for name in pending if name not in decided]
    return unit, seeded, len(pending)


def colour_of(label):
    if label == "sram":
        return SRAM[1]
    if label is None:
        return OTHER[1]
    return UNITS[label][1]


def write_picture(path, die, dbu, components, sizes, unit):
    width = round((die[2] - die[0]) / dbu * SCALE)
    height = round((die[3] - die[1]) / dbu * SCALE)
    lines = [
        f"viewbox 0 0 {width} {height + LEGEND_HEIGHT}",
        "stroke-antialias 0",
        "text-antialias 0",
        "fill white",
        f"rectangle 0,0 {width},{height + LEGEND_HEIGHT}",
    ]

    by_colour = collections.defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = (x - die[0]) / dbu * SCALE
        top = height - ((y - die[1]) / dbu + cell_height) * SCALE
        box = (left, top, left + cell_width * SCALE, top + cell_height * SCALE)
        by_colour[colour_of(unit.get(name))].append(box)

    # grey first, then units, then the SRAMs over everything
    order = [OTHER[1]] + [colour for _, colour, _ in UNITS] + [SRAM[1]]
    for colour in order:
        lines.append(f'fill "{colour}"')
        for left, top, right, bottom in by_colour.get(colour, []):
            lines.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")

    lines += ['fill none', 'stroke black', f"rectangle 0,0 {width - 1},{height - 1}", "stroke none"]

    entries = [(label, colour) for label, colour, _ in UNITS] + [SRAM, OTHER]
    columns = 5
    column_width = width // columns
    lines += ['font "DejaVu-Sans"', "font-size 13"]
    for index, (label, colour) in enumerate(entries):
        x = 8 + (index % columns) * column_width
        y = height + 10 + (index // columns) * 24
        lines += [f'fill "{colour}"', f"rectangle {x},{y} {x + 16},{y + 14}",
                  "fill black", f'text {x + 22},{y + 12} "{label}"']

    Path(path).write_text("\n".join(lines) + "\n")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def write_table(path, die, dbu, components, sizes, unit, source):
    groups = collections.defaultdict(list)
    for name, (master, x, y, _) in components.items():
        label = unit.get(name)
        if label is None:
            continue
        cell_width, cell_height = sizes[master]
        left = (x - die[0]) / dbu
        bottom = (y - die[1]) / dbu
        groups[label].append((left, bottom, left + cell_width, bottom + cell_height))

    rows = []
    for label in list(range(len(UNITS))) + ["sram"]:
        points = groups.get(label, [])
        if not points:
            rows.append((UNITS[label][0] if label != "sram" else SRAM[0], "0", "", "", "", "", ""))
            continue
        areas = [(right - left) * (top - bottom) for left, bottom, right, top in points]
        area = sum(areas)
        centre_x = sum((left + right) / 2 * a for (left, _, right, _), a in zip(points, areas)) / area
        centre_y = sum((bottom + top) / 2 * a for (_, bottom, _, top), a in zip(points, areas)) / area
        lefts, bottoms, rights, tops = zip(*points)
        middle = (die[3] - die[1]) / dbu / 2
        south = sum(a for (_, bottom, _, top), a in zip(points, areas) if bottom + top < 2 * middle)
        name = UNITS[label][0] if label != "sram" else SRAM[0]
        rows.append((name, f"{len(points)}", f"{area:.0f}", f"{centre_x:.0f}, {centre_y:.0f}",
                     f"{percentile(lefts, 0.05):.0f} to {percentile(rights, 0.95):.0f}",
                     f"{percentile(bottoms, 0.05):.0f} to {percentile(tops, 0.95):.0f}",
                     f"{100 * south / area:.0f}"))

    header = ("unit", "cells", "area (um2)", "centroid x, y (um)", "x, 5-95 % (um)", "y, 5-95 % (um)",
              "south half (%)")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [f".. generated by flow/picture_units.py (make picture-units) from {source}", "", rule,
            "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    text += [rule, ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--picture", required=True, help="MVG drawing to write")
    parser.add_argument("--table", required=True, help="reStructuredText table of unit centroids")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, dbu, components, nets = read_def(args.def_file)
    unit, seeded, unassigned = assign_units(components, nets)
    write_picture(args.picture, die, dbu, components, sizes, unit)
    write_table(args.table, die, dbu, components, sizes, unit, args.def_file)

    counts = collections.Counter(unit.values())
    print(f"{len(components)} components, {seeded} named, {unassigned} left unassigned")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"  {label:28s} {counts.get(index, 0):7d}")
    print(f"  {'SRAMs':28s} {counts.get('sram', 0):7d}")
    if any(counts.get(index, 0) == 0 for index in range(len(UNITS))) or counts.get("sram", 0) == 0:
        sys.exit("a unit has no cells: the instance prefixes no longer match the design")


if __name__ == "__main__":
    main()
