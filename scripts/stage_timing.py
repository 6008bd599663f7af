#!/usr/bin/env python3
"""Per-stage timing of the reconstruction loop and the trials, as a reStructuredText page."""

import argparse
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import LATENCY_LIMIT, LOOP_SHARE, LOOP_STAGES, bench_figures, is_loop_row, read_stage_table  # noqa: E402

UNITS = ("u_trial_transform", "u_trial_bp", "u_trial_pattern", "u_trial_midpoint", "u_mode_select", "u_recon")
LOOP_LENGTH_LIMIT = 32


def register(pin):
    """Register behind a timing pin, without the pin and the cell suffix of synthesis."""
    name = pin.rsplit("/", 1)[0].replace("\\", "")
    return re.sub(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_(copy\d+)?$", lambda match: f"_{match.group(1)}" if match.group(1) else "",
                  name)


def simple_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def commit():
    try:
        head = subprocess.run(["git", "--no-optional-locks", "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no",
                                  "--", "rtl", "constraints", "flow", "tools"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {head}" + (" with changes to the RTL, constraints or flow" if changes else "")


def bench_rows(sources):
    """Loop length and latency of the workload run from the first source that holds both."""
    for path in sources:
        if not os.path.exists(path):
            continue
        figures = bench_figures(path)
        if "cycles_per_block" not in figures or "latency_cycles" not in figures:
            raise ValueError(f"{path} lacks the loop length or the latency of the workload run")
        latencies = figures["latency_cycles"] + figures.get("min_latency_cycles", []) \
            + figures.get("max_latency_cycles", [])
        spread = "" if min(latencies) == max(latencies) else f", {min(latencies):g} to {max(latencies):g} over runs"
        source = f"run workload, ``{path}``"
        return [
            ["loop length", f"{max(figures['cycles_per_block']):g} cycles a block", f"at most {LOOP_LENGTH_LIMIT}",
             source],
            ["latency", f"{max(figures['latency_cycles']):g} cycles{spread}", f"at most {LATENCY_LIMIT}", source],
        ]
    raise ValueError("no bench figures: none of " + ", ".join(sources) + " exists")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="table of flow/report_stages.tcl at SS")
    parser.add_argument("--hold", required=True, help="table of flow/report_stages.tcl at FF")
    parser.add_argument("--bench", nargs="+", required=True,
                        help="sign-off report.json or workload log, the first that exists is used")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        setup_header, setup_rows = read_stage_table(args.setup, "setup", "SS")
        hold_header, hold_rows = read_stage_table(args.hold, "hold", "FF")
        bench = bench_rows(args.bench)
    except (OSError, ValueError) as error:
        print(f"stage timing: {error}", file=sys.stderr)
        return 1
    for key in ("db", "spef", "clocks", "period_ps"):
        if setup_header.get(key) != hold_header.get(key):
            print(f"stage timing: the two corners differ in {key}", file=sys.stderr)
            return 1

    hold = {(row["stage"], row["unit"]): row for row in hold_rows}
    period = float(setup_header["period_ps"])
    order = {unit: index for index, unit in enumerate(UNITS)}
    rows = []
    estimates = 0
    for row in sorted((row for row in setup_rows if row["unit"] in UNITS),
                      key=lambda row: (row["stage"], order[row["unit"]])):
        key = (row["stage"], row["unit"])
        if key not in hold:
            print(f"stage timing: s{key[0]:02d} {key[1]} has no hold row", file=sys.stderr)
            return 1
        sram = row["start_cell"].startswith("fakeram") or hold[key]["start_cell"].startswith("fakeram")
        estimates += sram
        rows.append([f"s{row['stage']:02d}", f"``{row['unit']}``", "yes" if is_loop_row(row) else "",
                     f"``{register(row['startpoint'])}``", f"``{register(row['endpoint'])}``",
                     f"{row['delay']:.1f}", f"{row['delay'] / period:.0%}" + (" *" if sram else ""),
                     f"{row['slack']:.1f}", f"{hold[key]['slack']:.1f}"])
    missing = [f"s{stage:02d}" for stage in sorted(LOOP_STAGES)
               if not any(row[0] == f"s{stage:02d}" and row[2] for row in rows)]
    if missing:
        print("stage timing: no loop register in " + ", ".join(missing), file=sys.stderr)
        return 1

    spef = setup_header["spef"]
    summary = (
        f"Timed by ``make stage-timing`` on ``{setup_header['db']}`` ({commit()}) with "
        f"{setup_header['clocks']} clocks and the parasitics of ``{spef}``, at the slow corner (SS) for setup "
        "and the fast corner (FF) for hold, each in a session of its own. A row gives the worst setup path "
        "into the stage's registers of one unit. Its delay is the data arrival less the clock arrival at the "
        f"start register, and its share is that of the {period:g} ps period. Loop stages need a share of "
        f"{LOOP_SHARE:.0%} or more in the worst row of the stage and positive setup slack in every row.")
    lines = [
        ".. generated by make stage-timing (flow/report_stages.tcl, scripts/stage_timing.py), do not edit",
        "",
        "Stage timing",
        "============",
        "",
        *textwrap.wrap(summary, 78),
        "",
    ]
    lines += simple_table(["stage", "unit", "loop", "start register", "end register", "delay (ps)", "share",
                           "setup SS (ps)", "hold FF (ps)"], rows)
    lines.append("")
    if estimates:
        lines += ["Rows marked * start at an SRAM, whose only model is typical, so their figures are",
                  "estimates.", ""]
    else:
        lines += ["No row starts at an SRAM, so none rests on its typical-only model.", ""]
    lines += textwrap.wrap("The loop length counts the cycles from one block's reconstructed pixels to the next "
                           "block's, and the latency the cycles from a block's last pixel to its last field at the "
                           "packer.", 78) + [""]
    lines += simple_table(["figure", "value", "limit", "measured by"], bench)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stage timing: {len(rows)} stages in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
