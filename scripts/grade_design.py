import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="design file of another speed grade of the same layout")
    parser.add_argument("design")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"{args.design}: no single clock on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
