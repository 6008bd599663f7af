#!/usr/bin/env python3
"""Trace the scan chains of a block's netlist and write the bench's expectations."""

import argparse
import json
import re
import sys

CHAIN_COUNT = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_GATE = re.compile(r"^AND2x")
SPARE_FLOP = re.compile(r"^spare_\w+_flop\d+$")
TIE_LOW = re.compile(r"^TIELO")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        body = re.search(r"^module dsce(?:_\w+)?\b(.*?)^endmodule", text, re.S | re.M)
        if not body:
            raise ValueError("no module dsce or derivative of it in the netlist")
        self.master = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, connections in statement.findall(body.group(1)):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            self.master[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", connections):
                pins[pin] = unescape(net)
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, cell, pin):
        return self.pins[cell].get(pin)

    def ends(self, net):
        """Cell pins that a net reaches past buffers and inverters, with the inverters passed."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads.get(current, []):
                master = self.master[cell]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = self.net(cell, "Y")
                    if out:
                        pending.append((out, inversions + bool(INVERTER.match(master))))
                else:
                    found.append((cell, pin, inversions))
        return found

    def source(self, net):
        """Port or cell behind a net, past buffers, inverters and clock gates."""
        for _ in range(256):
            if net not in self.driver:
                return ("port", net)
            cell, pin = self.driver[net]
            master = self.master[cell]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(cell, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(cell, "CLK")
            else:
                return ("cell", cell)
        return ("none", None)

    def port_reached(self, net):
        """Output port that a net drives past buffers and inverters, with the inverters passed."""
        inversions = 0
        for _ in range(256):
            if re.fullmatch(r"scan_out\[\d\]", net):
                return net, inversions
            following = [(cell, pin) for cell, pin in self.loads.get(net, [])]
            if len(following) != 1 or following[0][1] != "A":
                return None, inversions
            cell = following[0][0]
            master = self.master[cell]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return None, inversions
            inversions += bool(INVERTER.match(master))
            net = self.net(cell, "Y")
        return None, inversions


def trace(netlist, chain, faults):
    net = f"scan_in[{chain}]"
    flops = []
    clocks = []
    lockups = []
    inversions = 0
    while True:
        ends = netlist.ends(net)
        links = [(cell, pin, passed) for cell, pin, passed in ends
                 if (pin == "SI" and SCAN_FLOP.match(netlist.master[cell]))
                 or (pin == "D" and LOCKUP.match(netlist.master[cell]))]
        gates = [(cell, pin, passed) for cell, pin, passed in ends
                 if SCAN_GATE.match(netlist.master[cell]) and pin in ("A", "B")
                 and netlist.source(netlist.net(cell, "B" if pin == "A" else "A")) == ("port", "scan_en")]
        if len(links) + len(gates) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            faults.append(f"chain {chain} breaks after {where} "
                          f"({len(links)} scan inputs and {len(gates)} output gates follow)")
            return None
        cell, pin, passed = (links + gates)[0]
        inversions += passed
        master = netlist.master[cell]
        if SCAN_FLOP.match(master):
            if cell in flops:
                faults.append(f"chain {chain} loops at {cell}")
                return None
            flops.append(cell)
            kind, clock = netlist.source(netlist.net(cell, "CLK"))
            clocks.append(clock if kind == "port" else None)
            inversions += 1
            net = netlist.net(cell, "QN")
        elif LOCKUP.match(master):
            lockups.append((len(flops), cell))
            net = netlist.net(cell, "Q")
        else:
            port, passed = netlist.port_reached(netlist.net(cell, "Y"))
            if port != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {cell}, which does not drive scan_out[{chain}]")
                return None
            inversions += passed
            break
        if net is None:
            faults.append(f"chain {chain} stops at {cell}, whose output is open")
            return None

    for position, cell in lockups:
        before = set(clocks[:position])
        after = set(clocks[position:])
        kind, clock = netlist.source(netlist.net(cell, "CLK"))
        if before != {"clk"} or after != {"cfg_clk"} or (kind, clock) != ("port", "clk"):
            faults.append(f"lockup latch {cell} on chain {chain} does not sit between the clk and cfg_clk flops")
    if "cfg_clk" in clocks and not lockups:
        faults.append(f"chain {chain} enters the cfg_clk flops without a lockup latch")
    if None in clocks:
        faults.append(f"chain {chain} holds a flop whose clock comes from no port")
    return {
        "chain": chain,
        "flops": len(flops),
        "invert": inversions % 2,
        "inversions": inversions,
        "lockups": [cell for _, cell in lockups],
        "cfg_clk_flops": clocks.count("cfg_clk"),
        "members": flops,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--json", required=True, help="chain table to write")
    parser.add_argument("--plusargs", required=True, help="argument file of the bench to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())

    faults = []
    chains = [trace(netlist, chain, faults) for chain in range(CHAIN_COUNT)]
    traced = [chain for chain in chains if chain]

    scan_flops = {cell for cell, master in netlist.master.items() if SCAN_FLOP.match(master)}
    on_chains = set()
    for chain in traced:
        on_chains.update(chain["members"])
    # spare flops stand outside the chains, with scan enable and scan input
    # held low by a tie cell
    spares = set()
    for cell in sorted(scan_flops - on_chains):
        tied = all(TIE_LOW.match(netlist.master.get(netlist.driver.get(netlist.net(cell, pin), ("",))[0], ""))
                   for pin in ("SE", "SI"))
        if SPARE_FLOP.match(cell) and tied:
            spares.add(cell)
    unchained = scan_flops - on_chains - spares
    if len(traced) == CHAIN_COUNT and unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    lengths = [chain["flops"] for chain in traced]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  {'output':<9} lockup")
    for chain in traced:
        lockup = ", ".join(chain["lockups"]) or "-"
        polarity = "inverted" if chain["invert"] else "true"
        print(f"{chain['chain']:>5} {chain['flops']:>6} {chain['inversions']:>10}  {polarity:<9} {lockup}"
              + (f" ({chain['cfg_clk_flops']} cfg_clk flops after it)" if chain["lockups"] else ""))

    with open(args.json, "w") as out:
        json.dump({"chains": [{key: value for key, value in chain.items() if key != "members"}
                              for chain in traced], "faults": faults}, out, indent=1)
    with open(args.plusargs, "w") as out:
        for chain in traced:
            out.write(f"+length_{chain['chain']}={chain['flops']}\n")
            out.write(f"+invert_{chain['chain']}={chain['invert']}\n")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"scan chains: {len(scan_flops)} scan flops, {len(spares)} of them spares outside the chains, "
          + ("failed" if faults else "traced"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
