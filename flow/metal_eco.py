#!/usr/bin/env python3
"""Plan of the metal-only change of release 1.2 on the 1.1 final layout.

Finds the nets that the skipped-slice status bit needs by their logic
function, chooses the spare flop and gates nearest to them and to a scan
link of chains 1 to 7, and writes the pin connections as a Tcl file for the
layout stage and as JSON for the record.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_shift"))

from eco_netlist import Netlist, kit_liberty  # noqa: E402
import chains  # noqa: E402

VECTORS = 8192
SEEDS = (1, 2)
STATUS_ADDRESS = 0x007
SPARE = re.compile(r"^spare_(\w+?)_(flop|nand|nor|inv|aoi21|oai21|aoi22|oai22|buf)(\d*)$")

# new logic: role, spare kind, {pin: source}. A source is ("net", function,
# polarity) for an existing net, ("new", role) for the output of another new
# cell, or ("flop", pin) for the spare flop's own output
GATES = [
    ("wdata_inv", "inv", {"A": ("net", "wdata2", False)}),
    ("keep_aoi", "aoi21", {"A1": ("net", "status_write", True), "A2": ("new", "wdata_inv"),
                           "B": ("flop", "QN")}),
    ("event_nor", "nor", {"A": ("net", "slice_open", False), "B": ("net", "ctrl_enable", True)}),
    ("next_oai", "oai21", {"A1": ("new", "event_nor"), "A2": ("new", "keep_aoi"),
                           "B": ("net", "core_rst_n", True)}),
    ("next_inv", "inv", {"A": ("new", "next_oai")}),
    ("rdata_inv", "inv", {"A": ("net", "old_rdata2", True)}),
    ("rdata_oai", "oai21", {"A1": ("net", "addr_status", False), "A2": ("flop", "QN"),
                            "B": ("new", "rdata_inv")}),
]
# where the new nets end: the flop's D, and the read data register's D
ENDS = [("next_inv", "flop", "D"), ("rdata_oai", "u_reg_bridge.read_data_q[2]", "D")]
# gates placed toward the read data register rather than the flop
READ_SIDE = {"rdata_inv", "rdata_oai"}


def read_positions(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    positions = {}
    masters = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", body, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place:
            continue
        name = match.group(1).replace("\\", "")
        positions[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
        masters[name] = match.group(2)
    return positions, masters


def register(netlist, name):
    hits = [instance for instance in netlist.instances if instance.split("$")[0] == name]
    if len(hits) != 1:
        raise SystemExit(f"metal_eco: register {name} found {len(hits)} times")
    return hits[0]


def targets(netlist, seed):
    """Values of every net and of each wanted function, on biased vectors."""
    address = [netlist.register_output(register(netlist, f"u_reg_bridge.addr_q[{bit}]")) for bit in range(10)]
    access = ["u_cfg_rst_clk_sync.sync_q", "u_rst_sync.sync_q", "u_reg_bridge.u_request_sync.sync_q",
              "u_reg_bridge.write_q"]
    # a register's QN is the free variable; address bits lean to STATUS and
    # the access terms to an access, so that the rare functions occur often
    bias = {}
    for bit, net in enumerate(address):
        bias[net] = 0.1 if (STATUS_ADDRESS >> bit) & 1 else 0.9
    for name in access:
        bias[netlist.register_output(register(netlist, name))] = 0.2
    bias[netlist.register_output(register(netlist, "u_reg_bridge.acknowledge_q"))] = 0.8
    values = netlist.simulate({}, VECTORS, seed=seed, bias=bias)
    mask = (1 << VECTORS) - 1

    def q(name):
        return mask ^ values[netlist.register_output(register(netlist, name))]

    addr_status = mask
    for bit, net in enumerate(address):
        addr_status &= (mask ^ values[net]) if (STATUS_ADDRESS >> bit) & 1 else values[net]
    access_now = (q("u_cfg_rst_clk_sync.sync_q") & q("u_rst_sync.sync_q")
                  & q("u_reg_bridge.u_request_sync.sync_q") & (mask ^ q("u_reg_bridge.acknowledge_q")))
    functions = {
        "slice_open": q("u_input.pix_valid_s00_q") & q("u_input.pix_slice_start_s00_q"),
        "ctrl_enable": q("u_regs.ctrl_q[0]"),
        "status_write": access_now & q("u_reg_bridge.write_q") & addr_status,
        "wdata2": q("u_reg_bridge.wdata_q[2]"),
        "addr_status": addr_status,
        "core_rst_n": q("u_rst_sync.sync_q"),
    }
    return values, functions, mask


def matching_nets(netlist):
    """function -> {True: nets equal to it, False: nets equal to its complement}

    Nets of spare and tie cells never count: a rare function that the vectors
    missed would otherwise match a constant.
    """
    def usable(net):
        driver = netlist.drivers.get(net)
        if net.startswith("spare_") or driver is None:
            return net in netlist.ports
        return not driver[0].startswith("spare_") and not netlist.instances[driver[0]][0].startswith("TIE")

    found = None
    for seed in SEEDS:
        values, functions, mask = targets(netlist, seed)
        this = {}
        for function, word in functions.items():
            if word in (0, mask):
                raise SystemExit(f"metal_eco: {function} is constant on the vectors")
            this[function] = {
                True: {net for net, value in values.items() if value == word and usable(net)},
                False: {net for net, value in values.items() if value == mask ^ word and usable(net)},
            }
        if found is None:
            found = this
        else:
            for function in found:
                for polarity in (True, False):
                    found[function][polarity] &= this[function][polarity]
    return found


def net_pins(netlist, net):
    pins = list(netlist.loads.get(net, []))
    if net in netlist.drivers:
        pins.append(netlist.drivers[net])
    return pins


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, kit_liberty(args.platform))
    positions, masters = read_positions(args.def_path)
    found = matching_nets(netlist)
    read_register = register(netlist, "u_reg_bridge.read_data_q[2]")
    found["old_rdata2"] = {True: {netlist.instances[read_register][1]["D"]}, False: set()}
    for function, polarity in ((g[2][pin][1], g[2][pin][2]) for g in GATES for pin in g[2] if g[2][pin][0] == "net"):
        if not found[function][polarity]:
            raise SystemExit(f"metal_eco: no net gives {'' if polarity else 'the complement of '}{function}")

    # free spares: every input on the group's tie-low net, every output open
    free = {}
    for name, (cell, pins) in netlist.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        tie = f"spare_{match.group(1)}_lo"
        entry = netlist.library[cell]
        inputs_tied = all(pins.get(pin) == tie for pin in entry["inputs"] if pin != "CLK")
        outputs_open = all(pins.get(pin) is None for pin in entry["outputs"])
        if inputs_tied and outputs_open:
            free.setdefault(match.group(2), []).append(name)
    for kind in free:
        free[kind].sort()

    # scan links of chains 1 to 7 whose earlier flop's QN drives the later flop's SI directly
    text = open(args.netlist).read()
    chain_netlist = chains.Netlist(text)
    faults = []
    traced = [chains.trace(chain_netlist, chain, faults) for chain in range(chains.CHAIN_COUNT)]
    if faults or None in traced:
        raise SystemExit(f"metal_eco: scan chains do not trace: {faults}")
    lengths = [chain["flops"] for chain in traced]
    links = []
    for chain in traced:
        if chain["flops"] != min(lengths) or chain["chain"] == 0:
            continue
        members = chain["members"]
        for index in range(len(members) - 1):
            earlier, later = members[index], members[index + 1]
            if chain_netlist.net(later, "SI") == chain_netlist.net(earlier, "QN"):
                links.append((chain["chain"], index, earlier, later))

    # the flop: nearest to the logic's fixed pins and to a scan link
    anchors = [register(netlist, name) for name in ("u_regs.status_q[0]", "u_reg_bridge.read_data_q[2]",
                                                    "u_reg_bridge.wdata_q[2]", "u_regs.ctrl_q[0]")]
    anchor = (sum(positions[a][0] for a in anchors) / len(anchors), sum(positions[a][1] for a in anchors) / len(anchors))
    best = None
    for flop in free["flop"]:
        here = positions[flop]
        link = min(links, key=lambda l: (distance(positions[l[2]], here) + distance(positions[l[3]], here), l[2]))
        cost = distance(here, anchor) + distance(positions[link[2]], here) + distance(positions[link[3]], here)
        if best is None or cost < best[0]:
            best = (cost, flop, link)
    _, flop, link = best
    free["flop"].remove(flop)
    chain, index, earlier, later = link
    scan_enable = chain_netlist.net(later, "SE")

    # gates: nearest free spare of each kind to the flop, or to the point
    # between the flop and the read data register for the read side
    cells = {}
    read_point = ((positions[flop][0] + positions[read_register][0]) / 2,
                  (positions[flop][1] + positions[read_register][1]) / 2)
    for role, kind, _ in GATES:
        point = read_point if role in READ_SIDE else positions[flop]
        if not free.get(kind):
            raise SystemExit(f"metal_eco: no free spare {kind} left for {role}")
        choice = min(free[kind], key=lambda cell: (distance(positions[cell], point), cell))
        free[kind].remove(choice)
        cells[role] = choice

    # nets: for each input, the matching net with a pin nearest to the gate
    nets = {}
    connections = []
    for role, kind, inputs in GATES:
        for pin, source in sorted(inputs.items()):
            if source[0] == "net":
                _, function, polarity = source
                here = positions[cells[role]]

                def reach(net):
                    near = min(distance(positions[instance], here) for instance, _ in net_pins(netlist, net)
                               if instance in positions)
                    return (round(near, 3), len(net_pins(netlist, net)), net)

                net = min(found[function][polarity], key=reach)
                nets[f"{function}{'' if polarity else '_n'}"] = net
            elif source[0] == "new":
                net = f"eco12_{source[1]}"
            else:
                net = f"eco12_status_n"
            connections.append((cells[role], pin, net))
        output = [pin for pin in netlist.library[netlist.instances[cells[role]][0]]["outputs"]][0]
        connections.append((cells[role], output, f"eco12_{role}"))
    for role, target, pin in ENDS:
        instance = flop if target == "flop" else register(netlist, target)
        if target != "flop":
            nets["old_rdata2_load"] = netlist.instances[instance][1][pin]
        connections.append((instance, pin, f"eco12_{role}"))
    connections.append((flop, "QN", "eco12_status_n"))
    connections.append((flop, "SE", scan_enable))
    connections.append((flop, "SI", chain_netlist.net(earlier, "QN")))
    connections.append((later, "SI", "eco12_status_n"))

    plan = {
        "flop": flop,
        "cells": cells,
        "nets": nets,
        "scan": {"chain": chain, "position": index + 1, "earlier": earlier, "later": later,
                 "scan_enable": scan_enable, "lengths_before": lengths},
        "connections": [list(item) for item in connections],
        "positions": {name: positions[name] for name in [flop, *cells.values(), earlier, later, read_register]},
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/metal_eco.py, do not edit\n")
        handle.write(f"set eco_flop {{{flop}}}\n")
        handle.write("set eco_cells {" + " ".join("{" + c + "}" for c in [flop, *cells.values()]) + "}\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write("# free spare buffers, for hold on the new paths\n")
        handle.write("set eco_free_buffers {" + " ".join(free.get("buf", [])) + "}\n")
    for role, cell in cells.items():
        print(f"metal_eco: {role:10s} {cell:22s} at {positions[cell][0]:7.2f} {positions[cell][1]:6.2f}")
    print(f"metal_eco: flop       {flop:22s} at {positions[flop][0]:7.2f} {positions[flop][1]:6.2f}")
    for key, net in sorted(nets.items()):
        print(f"metal_eco: net {key:16s} {net}")
    for function in sorted(found):
        print(f"metal_eco: {function:16s} {len(found[function][True])} nets true, "
              f"{len(found[function][False])} complemented")
    print(f"metal_eco: chain {chain} between {earlier} and {later}, SE from {scan_enable}")


if __name__ == "__main__":
    main()
