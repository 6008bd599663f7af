#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist, renamed in place")
    parser.add_argument("--plan", required=True, help="plan of the metal-only change, whose flop is renamed")
    parser.add_argument("--register", required=True, help="register that the spare flop stands for")
    args = parser.parse_args()

    with open(args.plan) as handle:
        spare = json.load(handle)["flop"]
    with open(args.netlist) as handle:
        content = handle.read()

    # the checker pairs registers by name, and the spare flop keeps its own in
    # the layout; escaped names end with a space
    pattern = re.compile(rf"^( *\w+ +){re.escape(spare)}( *\()", re.M)
    content, count = pattern.subn(lambda m: f"{m.group(1)}\\{args.register} {m.group(2)}", content)
    if count != 1:
        sys.exit(f"rename: {spare} found {count} times in {args.netlist}")
    if len(re.findall(rf"^ *\w+ +\\{re.escape(args.register)} ", content, re.M)) != 1:
        sys.exit(f"rename: {args.register} already stands in {args.netlist}")
    with open(args.netlist, "w") as handle:
        handle.write(content)
    print(f"rename: {spare} -> {args.register}")


if __name__ == "__main__":
    main()
