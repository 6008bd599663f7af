#!/usr/bin/env python3
import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--golden-netlist", action="store_true",
                        help="the golden is a netlist of library cells rather than the reference")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.golden_netlist:
        golden = [args.reference]
        candidate = [args.netlist]
    else:
        boxes = args.reference + ".boxes"
        golden = [args.reference, boxes]
        candidate = [args.netlist, boxes]
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
    ]
    if not args.golden_netlist:
        lines += ["golden_x: free", "coarse_cells: true"]
    lines.append(f"clock: {quoted(args.clock)}")

    # with several clocks eqcheck gives no answer under the control rule
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")

    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")

    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
