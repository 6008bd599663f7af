import argparse
import re
import sys


def read_abstract(path):
    size = None
    macro = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                corners = tuple(round(float(value), 4) for value in re.findall(r"-?\d+(?:\.\d+)?", line))
                if len(corners) != 4:
                    raise ValueError(f"{path}: cannot read {line.strip()!r}")
                pins[name]["shapes"].append((layer, corners))
    if size is None or not pins:
        raise ValueError(f"{path}: no macro size or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins, macro


def compare(reference, candidate):
    faults = []
    if reference[0] != candidate[0]:
        faults.append(f"size {candidate[0][0]} x {candidate[0][1]}, reference {reference[0][0]} x {reference[0][1]}")
    reference_pins = reference[1]
    candidate_pins = candidate[1]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        for key in ("direction", "use", "shapes"):
            if reference_pins[name][key] != candidate_pins[name][key]:
                faults.append(f"{name}: {key} {candidate_pins[name][key]}, reference {reference_pins[name][key]}")
    return faults


def edge_places(abstract):
    """The edge of each signal pin and its place along that edge."""
    size, pins, _ = abstract
    width, height = (float(value) for value in size)
    places = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        edges = set()
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 <= 0:
                edges.add(("west", y0))
            elif x1 >= width:
                edges.add(("east", y0))
            elif y0 <= 0:
                edges.add(("south", x0))
            elif y1 >= height:
                edges.add(("north", x0))
        places[name] = sorted(edges)[0] if len(edges) == 1 else (None, None)
    return places


def compare_order(reference, candidate, macro):
    """Pins of a derivative against the base's: the same pins, directions,
    uses and layers, each on the same edge and in the same order along it,
    whatever the outline."""
    faults = []
    if candidate[2] != macro:
        faults.append(f"macro {candidate[2]}, expected {macro}")
    reference_pins = reference[1]
    candidate_pins = candidate[1]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"{name}: missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"{name}: not in the reference")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        for key in ("direction", "use"):
            if reference_pins[name][key] != candidate_pins[name][key]:
                faults.append(f"{name}: {key} {candidate_pins[name][key]}, reference {reference_pins[name][key]}")
        layers = sorted({layer for layer, _ in candidate_pins[name]["shapes"]})
        reference_layers = sorted({layer for layer, _ in reference_pins[name]["shapes"]})
        if layers != reference_layers:
            faults.append(f"{name}: layers {' '.join(layers)}, reference {' '.join(reference_layers)}")

    reference_places = edge_places(reference)
    candidate_places = edge_places(candidate)
    for name in sorted(set(reference_places) & set(candidate_places)):
        if candidate_places[name][0] is None:
            faults.append(f"{name}: not on one edge")
        elif candidate_places[name][0] != reference_places[name][0]:
            faults.append(f"{name}: on the {candidate_places[name][0]} edge, reference {reference_places[name][0]}")
    for edge in ("west", "east", "south", "north"):
        common = [name for name in reference_places if name in candidate_places
                  and reference_places[name][0] == edge and candidate_places[name][0] == edge]
        wanted = sorted(common, key=lambda name: reference_places[name][1])
        found = sorted(common, key=lambda name: candidate_places[name][1])
        for position, (reference_name, candidate_name) in enumerate(zip(wanted, found)):
            if reference_name != candidate_name:
                faults.append(f"{edge} edge, place {position}: {candidate_name}, reference {reference_name}")
                break
    return faults


def main():
    parser = argparse.ArgumentParser(description="compare the pins of an abstract with a reference abstract")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--order", action="store_true",
                        help="compare edges and order only, for a derivative on an outline of its own")
    parser.add_argument("--macro", help="the macro name that the abstract must carry, with --order")
    parser.add_argument("lef")
    args = parser.parse_args()
    if args.order and not args.macro:
        parser.error("--order needs --macro")

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.lef)
    faults = compare_order(reference, candidate, args.macro) if args.order else compare(reference, candidate)
    for fault in faults:
        print(f"pins: {fault}")
    if faults:
        print(f"pins: {len(faults)} differences from {args.reference}")
        return 1
    if args.order:
        print(f"pins: {len(candidate[1])} pins of {args.macro} on the edges and in the order of {args.reference}")
    else:
        print(f"pins: {len(candidate[1])} pins and the outline equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
