import argparse
import re
import sys


def read_abstract(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE" and name is None:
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
    return size, pins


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


def main():
    parser = argparse.ArgumentParser(description="compare the pins of an abstract with a reference abstract")
    parser.add_argument("--reference", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.lef)
    faults = compare(reference, candidate)
    for fault in faults:
        print(f"pins: {fault}")
    if faults:
        print(f"pins: {len(faults)} differences from {args.reference}")
        return 1
    print(f"pins: {len(candidate[1])} pins and the outline equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
