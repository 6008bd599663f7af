import argparse
import collections
import re
import sys
from pathlib import Path

SCALE = 5.0
LEGEND_HEIGHT = 36
REACH = 20.0
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
ROW_HEIGHT = 270


def read_def(path):
    die = dbu = None
    rows, srams = [], []
    groups = collections.defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif match := ROW.match(line):
                x, y, count, step = map(int, match.groups())
                rows.append((x, y, x + count * step, y + ROW_HEIGHT))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section and (match := COMPONENT.match(line)):
                name, master, x, y, _ = match.groups()
                if master.startswith("fakeram"):
                    srams.append((int(x), int(y)))
                elif name.startswith("spare_"):
                    groups[name.rsplit("_", 1)[0]].append((int(x), int(y)))
    if die is None or dbu is None or not rows or not groups:
        sys.exit(f"{path}: no die, units, rows or spare cells")
    return die, dbu, rows, srams, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--sram-size", nargs=2, type=float, default=(16.72, 42.0))
    args = parser.parse_args()
    die, dbu, rows, srams, groups = read_def(args.def_file)

    width = round((die[2] - die[0]) / dbu * SCALE)
    height = round((die[3] - die[1]) / dbu * SCALE)

    def point(x, y):
        return (x - die[0]) / dbu * SCALE, height - (y - die[1]) / dbu * SCALE

    lines = [f"viewbox 0 0 {width} {height + LEGEND_HEIGHT}", "stroke-antialias 0", "text-antialias 0",
             "fill white", f"rectangle 0,0 {width},{height + LEGEND_HEIGHT}"]

    # rows, SRAMs, reach of each group, then the groups
    lines.append('fill "#e4e4e4"')
    for x0, y0, x1, y1 in rows:
        left, bottom = point(x0, y0)
        right, top = point(x1, y1)
        lines.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    lines.append('fill "#505050"')
    for x, y in srams:
        left, bottom = point(x, y)
        right, top = point(x + args.sram_size[0] * dbu, y + args.sram_size[1] * dbu)
        lines.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    centres = {}
    for group, cells in groups.items():
        centres[group] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
    lines += ["fill none", 'stroke "#4a90d9"']
    reach = REACH * dbu
    for group, (x, y) in sorted(centres.items()):
        corners = [point(x + reach, y), point(x, y + reach), point(x - reach, y), point(x, y - reach)]
        lines.append("polygon " + " ".join(f"{left:.1f},{top:.1f}" for left, top in corners))
    lines.append("stroke none")
    for group, (x, y) in sorted(centres.items()):
        left, top = point(x, y)
        colour = "#d62728" if re.fullmatch(r"spare_g\d+", group) else "#2ca02c"
        lines += [f'fill "{colour}"', f"rectangle {left - 6:.1f},{top - 4:.1f} {left + 6:.1f},{top + 4:.1f}"]

    # the reach of the edge groups is cut at the die
    lines += ["fill white", f"rectangle {width},0 {width + 200},{height + LEGEND_HEIGHT}",
              f"rectangle 0,{height} {width},{height + LEGEND_HEIGHT}"]
    legend = [("grid group", "#d62728"), ("group beside the register block or rate control", "#2ca02c"),
              ("20 um reach", "#4a90d9"), ("rows", "#e4e4e4"), ("SRAMs", "#505050")]
    lines += ['font "DejaVu-Sans"', "font-size 13"]
    x = 8
    for label, colour in legend:
        lines += [f'fill "{colour}"', f"rectangle {x},{height + 12} {x + 16},{height + 26}",
                  "fill black", f'text {x + 22},{height + 24} "{label}"']
        x += 40 + 8 * len(label)
    lines += ["fill none", "stroke black", f"rectangle 0,0 {width - 1},{height - 1}", "stroke none"]
    Path(args.picture).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
