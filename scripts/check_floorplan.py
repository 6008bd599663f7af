#!/usr/bin/env python3
"""Check a placed DEF of a block against its floorplan and the scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ASPECT = 3.0
SRAM_COUNT = 8
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
PIN_STRETCH = {"pix_": 0.3, "bs_": 0.4}
CHAIN_COUNT = 8
SLVT_LIMIT = 0.32
TOLERANCE_UM = 0.01

SCAN_FLOP = re.compile(r"^SDFHx1_ASAP7_75t_")
ANY_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
LOCKUP = re.compile(r"^DLLx\d_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                   "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    for item in match.group(1).split(";"):
        words = item.split()
        if words and words[0] == "-":
            yield words[1:]


def block_settings(path):
    """SRAM master, channel and halo of a block's settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set (\w+) ([^\s{}\[\]$]+)\s*$", line.strip())
            if found:
                values[found.group(1)] = found.group(2)
    missing = [name for name in ("sram_master", "sram_channel", "sram_halo") if name not in values]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    return {"master": values["sram_master"], "channel": float(values["sram_channel"]),
            "pair_gap": 2 * float(values["sram_halo"])}


class Design:
    def __init__(self, text, sram, tracks):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
        row_height = 0.27
        self.core = (min(x for x, _ in rows) / self.dbu, min(y for _, y in rows) / self.dbu,
                     None, max(y for _, y in rows) / self.dbu + row_height)
        self.sram = sram
        self.tracks = tracks

        self.cells = {}
        for words in statements(text, "COMPONENTS"):
            name, master = unescape(words[0]), words[1]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    x, y = int(words[index + 2]), int(words[index + 3])
                    place = (word, x / self.dbu, y / self.dbu, words[index + 5])
            self.cells[name] = (master, place)

        self.pins = {}
        self.pin_layers = {}
        for words in statements(text, "PINS"):
            name = unescape(words[0])
            if "SPECIAL" in words:
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    self.pins[name] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                if word == "LAYER":
                    self.pin_layers[name] = words[index + 1]

        self.net_pins = {}
        self.pin_net = {}
        self.port_net = {}
        for words in statements(text, "NETS"):
            net = unescape(words[0])
            members = []
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words[1:])):
                owner = unescape(owner)
                if owner == "PIN":
                    self.port_net[unescape(pin)] = net
                else:
                    members.append((owner, pin))
                    self.pin_net[(owner, pin)] = net
            self.net_pins[net] = members

    def master(self, cell):
        return self.cells[cell][0]

    def driver(self, net):
        """The cell pin or port that drives a net, past buffers and inverters."""
        for _ in range(64):
            ports = [port for port, port_net in self.port_net.items() if port_net == net]
            outputs = [(cell, pin) for cell, pin in self.net_pins.get(net, [])
                       if pin in ("Y", "QN", "Q", "GCLK", "L", "H")]
            if not outputs:
                return ("port", ports[0]) if ports else ("none", None)
            cell, pin = outputs[0]
            master = self.master(cell)
            if PASS_THROUGH.match(master):
                net = self.pin_net.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((cell, "CLK"))
            else:
                return ("cell", cell)
            if net is None:
                return ("none", None)
        return ("none", None)

    def loads(self, net):
        """Cell input pins fed by a net, past buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for cell, pin in self.net_pins.get(current, []):
                master = self.master(cell)
                if PASS_THROUGH.match(master) and pin == "A":
                    out = self.pin_net.get((cell, "Y"))
                    if out:
                        pending.append(out)
                elif pin not in ("Y", "QN", "Q", "GCLK"):
                    found.append((cell, pin))
        return found

    def holds(self, gate, pin):
        """Whether the other input of a two-input gate comes from scan_en."""
        other = "B" if pin == "A" else "A"
        return self.driver(self.pin_net.get((gate, other), "")) == ("port", "scan_en")

    def port_reached(self, net):
        """The output port that a net drives, past buffers and inverters."""
        for _ in range(64):
            ports = [port for port, port_net in self.port_net.items() if port_net == net]
            if ports:
                return ports[0]
            following = [(cell, pin) for cell, pin in self.net_pins.get(net, [])
                         if pin == "A" and PASS_THROUGH.match(self.master(cell))]
            if len(following) != 1:
                return None
            net = self.pin_net.get((following[0][0], "Y"))
        return None

    def clock_of(self, cell):
        kind, source = self.driver(self.pin_net.get((cell, "CLK"), ""))
        return source if kind == "port" else None

    def first_stage(self, cell):
        kind, source = self.driver(self.pin_net.get((cell, "D"), ""))
        if kind == "port":
            return True
        if kind == "cell" and ANY_FLOP.match(self.master(source)):
            return self.clock_of(source) != self.clock_of(cell)
        return False


def check_outline(design, faults):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    if abs(width - ASPECT * height) > 1 / design.dbu:
        faults.append(f"die {width:.3f} x {height:.3f} um is not {ASPECT:g}:1")


def check_srams(design, faults):
    srams = [(name, place) for name, (master, place) in design.cells.items() if master == design.sram["master"]]
    if len(srams) != SRAM_COUNT:
        faults.append(f"{len(srams)} SRAMs, expected {SRAM_COUNT}")
        return
    width, height = design.sram["size"]
    _, _, die_right, die_top = design.die
    core_top = design.core[3]
    boxes = []
    for name, place in srams:
        if place is None or place[0] not in ("FIXED", "FIRM"):
            faults.append(f"SRAM {name} is not fixed")
            return
        _, x, y, orientation = place
        boxes.append((x, name, y, DEF_ORIENTATION[orientation]))
        if x < design.core[0] - TOLERANCE_UM or x + width > die_right - design.core[0] + TOLERANCE_UM:
            faults.append(f"SRAM {name} leaves the core")
        if y + height > core_top + TOLERANCE_UM or core_top - (y + height) > 1.0:
            faults.append(f"SRAM {name} is not against the north edge of the core")
    boxes.sort()
    if len({round(y, 3) for _, _, y, _ in boxes}) != 1:
        faults.append("SRAMs are not in one row")
    expected = [("raw", str(index)) for index in range(4)] + [("recon", str(index)) for index in range(4)]
    for (x, name, _, orientation), wanted in zip(boxes, expected):
        found = re.search(r"(raw|recon)\w*\[(\d)\]", name)
        if not found or found.groups() != wanted:
            faults.append(f"SRAM {name} stands where {wanted[0]} line SRAM {wanted[1]} belongs")
    for pair in range(SRAM_COUNT // 2):
        west, east = boxes[2 * pair], boxes[2 * pair + 1]
        if (west[3], east[3]) != ("MY", "R0"):
            faults.append(f"SRAMs {west[1]} and {east[1]} are not face to face ({west[3]}, {east[3]})")
        channel = east[0] - (west[0] + width)
        if channel < design.sram["channel"] - TOLERANCE_UM:
            faults.append(f"pin channel between {west[1]} and {east[1]} is {channel:.2f} um")
    for pair in range(1, SRAM_COUNT // 2):
        west, east = boxes[2 * pair - 1], boxes[2 * pair]
        gap = east[0] - (west[0] + width)
        if gap < design.sram["pair_gap"] - TOLERANCE_UM:
            faults.append(f"SRAM pairs meet at {west[1]} and {east[1]}, {gap:.3f} um apart")
    for (x_a, name_a, _, _), (x_b, name_b, _, _) in zip(boxes, boxes[1:]):
        if x_b < x_a + width - TOLERANCE_UM:
            faults.append(f"SRAMs {name_a} and {name_b} overlap")


def edge_of(design, point):
    x0, y0, x1, y1 = design.die
    x, y = point
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def track_index(design, layer, axis, value):
    offset, pitch = design.tracks[(layer, axis)]
    steps = (round(value * design.dbu) - round(offset * design.dbu)) / round(pitch * design.dbu)
    return int(steps) if steps == int(steps) else None


def check_pins(design, faults):
    x0, y0, x1, y1 = design.die
    middle_y = (y0 + y1) / 2
    centre_x = (x0 + x1) / 2
    sides = defaultdict(list)
    on_edge = defaultdict(list)
    for name, point in design.pins.items():
        edge = edge_of(design, point)
        if edge in PIN_LAYERS:
            layer = design.pin_layers.get(name)
            axis, along = ("x", point[0]) if edge == "south" else ("y", point[1])
            if layer != PIN_LAYERS[edge]:
                faults.append(f"pin {name} on the {edge} edge is on {layer}, not {PIN_LAYERS[edge]}")
            elif track_index(design, layer, axis, along) is None:
                faults.append(f"pin {name} is off the {layer} tracks")
            else:
                on_edge[edge].append((track_index(design, layer, axis, along), name))
        if edge == "north":
            faults.append(f"pin {name} is on the north edge")
        if name.startswith("pix_"):
            wanted = "west"
        elif name.startswith("bs_"):
            wanted = "east"
        else:
            wanted = "south"
        if edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted}")
            continue
        stretch = next((share for prefix, share in PIN_STRETCH.items() if name.startswith(prefix)), None)
        if stretch and abs(point[1] - middle_y) > stretch * (y1 - y0):
            faults.append(f"pin {name} is outside the middle {2 * stretch:.0%} of the {wanted} edge")
        if name in ("clk", "rst_n") and abs(point[0] - centre_x) > 5.0:
            faults.append(f"pin {name} is not at the south centre")
        if name.startswith("cfg_"):
            sides["cfg"].append(point[0] < centre_x)
        if name.startswith("scan_"):
            sides["scan"].append(point[0] < centre_x)
    for edge, tracks in on_edge.items():
        tracks.sort()
        for (track_a, name_a), (track_b, name_b) in zip(tracks, tracks[1:]):
            if track_b - track_a < 2:
                faults.append(f"pins {name_a} and {name_b} are on neighbouring tracks")
    for group, west in sides.items():
        if len(set(west)) != 1:
            faults.append(f"{group}_ pins lie on both sides of the south centre")
    if sides.get("cfg") and sides.get("scan") and sides["cfg"][0] == sides["scan"][0]:
        faults.append("cfg_ and scan_ pins lie on the same side of clk and rst_n")


def check_scan(design, faults):
    flops = set()
    for name, (master, _) in design.cells.items():
        if ANY_FLOP.match(master) and not LOCKUP.match(master):
            if not SCAN_FLOP.match(master):
                faults.append(f"flop {name} is a {master}, not a scan flop")
            flops.add(name)

    seen = set()
    lengths = []
    lockups = 0
    for chain in range(CHAIN_COUNT):
        net = design.port_net.get(f"scan_in[{chain}]")
        members = []
        clocks = []
        end_gate = None
        for _ in range(len(flops) + 16):
            loads = design.loads(net) if net else []
            scan_loads = [(cell, pin) for cell, pin in loads
                          if (pin == "SI" and SCAN_FLOP.match(design.master(cell)))
                          or (pin == "D" and LOCKUP.match(design.master(cell)))]
            if len(scan_loads) != 1:
                gates = [cell for cell, pin in loads
                         if design.master(cell).startswith("AND2") and design.holds(cell, pin)]
                end_gate = gates[0] if len(gates) == 1 else None
                break
            cell, pin = scan_loads[0]
            if LOCKUP.match(design.master(cell)):
                lockups += 1
                clocks.append("lockup")
                net = design.pin_net.get((cell, "Q"))
                continue
            if cell in seen:
                faults.append(f"flop {cell} sits on two chains")
                break
            seen.add(cell)
            members.append(cell)
            clocks.append(design.clock_of(cell))
            net = design.pin_net.get((cell, "QN"))
        lengths.append(len(members))
        if not members:
            faults.append(f"chain {chain} is empty")
            continue
        if end_gate is None:
            faults.append(f"chain {chain} does not end at a gate that scan_en holds")
        else:
            out_net = design.pin_net.get((end_gate, "Y"))
            if design.port_reached(out_net) != f"scan_out[{chain}]":
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if design.first_stage(members[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        order = clocks
        if "cfg_clk" in order:
            lockup_at = order.index("lockup") if "lockup" in order else None
            if lockup_at is None or any(clock == "cfg_clk" for clock in order[:lockup_at]) \
                    or any(clock != "cfg_clk" for clock in order[lockup_at + 1:]):
                faults.append(f"chain {chain} enters the cfg_clk flops without a lockup latch")

    missing = flops - seen
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    if lockups > 1:
        faults.append(f"{lockups} lockup latches, expected at most one")
    return lengths


def check_thresholds(design, faults):
    cells = [master for master, _ in design.cells.values()
             if master.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    if share > SLVT_LIMIT:
        faults.append(f"SLVT share {share:.1%} is above {SLVT_LIMIT:.0%}")
    return share


def check(text, sram, tracks):
    faults = []
    design = Design(text, sram, tracks)
    check_outline(design, faults)
    check_srams(design, faults)
    check_pins(design, faults)
    lengths = check_scan(design, faults)
    share = check_thresholds(design, faults)
    summary = (f"die {design.die[2]:.3f} x {design.die[3]:.3f} um, "
               f"chains of {min(lengths)} to {max(lengths)} flops, SLVT {share:.1%}")
    return faults, summary


def sram_size(master):
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", master + ".lef")
    with open(lef) as handle:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()
    return float(width), float(height)


def track_grid():
    """Offset and pitch of the platform's tracks, by layer and axis."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/openRoad/make_tracks.tcl")
    grid = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["make_tracks"]:
                options = dict(zip(words[2::2], words[3::2]))
                for axis in ("x", "y"):
                    grid.setdefault((words[1], axis), (float(options[f"-{axis}_offset"]),
                                                       float(options[f"-{axis}_pitch"])))
    return grid


def move_pin(text, name, x=None, y=None):
    pin = re.search(rf"(- {re.escape(name)} \+ NET .*?(?:PLACED|FIXED) \( )(\d+) (\d+)", text, re.S)
    moved = f"{pin.group(1)}{pin.group(2) if x is None else x} {pin.group(3) if y is None else y}"
    return text.replace(pin.group(0), moved, 1)


def pin_point(text, name):
    pin = re.search(rf"- {re.escape(name)} \+ NET .*?(?:PLACED|FIXED) \( (\d+) (\d+)", text, re.S)
    return int(pin.group(1)), int(pin.group(2))


def mutations(text, sram, tracks):
    """Bad inputs that the check must reject, each made from the good one."""
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pitch = round(tracks[(PIN_LAYERS["west"], "y")][1] * dbu)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    yield "die not 3:1", text.replace(die.group(0), f"DIEAREA ( 0 0 ) ( {int(die.group(1)) + 1000} {die.group(2)} )")
    master = sram["master"]
    turned = re.search(rf"(- \S+ {master} .*?\) )FN ;", text)
    yield "SRAM turned", text.replace(turned.group(0), turned.group(1) + "N ;", 1)
    flop = re.search(r"(- \S+ )SDFHx1_ASAP7_75t_(\w+)", text)
    yield "flop without scan", text.replace(flop.group(0), flop.group(1) + "DFFHQNx1_ASAP7_75t_" + flop.group(2), 1)
    yield "pixel pin on the east edge", move_pin(text, "pix_valid", x=int(die.group(1)))
    _, y = pin_point(text, "pix_valid")
    yield "pin off its track", move_pin(text, "pix_valid", y=y + pitch // 2)
    _, y = pin_point(text, "pix_data[0]")
    yield "pins on neighbouring tracks", move_pin(text, "pix_data[1]", y=y + pitch)
    west = re.search(rf"- \S+raw_line\\\[1\\\]\S+ {master} \+ FIXED \( (\d+) ", text)
    east = re.search(rf"(- \S+raw_line\\\[2\\\]\S+ {master} \+ FIXED \( )(\d+) ", text)
    touching = int(west.group(1)) + round(sram["size"][0] * dbu)
    yield "SRAM pairs abut", text.replace(east.group(0), f"{east.group(1)}{touching} ", 1)
    link = re.search(r"\( (\S+) SI \)", text)
    yield "chain cut", text.replace(link.group(0), "", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--block", required=True, help="the block's settings file, for its SRAM row")
    parser.add_argument("--self-test", action="store_true",
                        help="check that each of a set of damaged copies is rejected")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    sram = block_settings(args.block)
    sram["size"] = sram_size(sram["master"])
    tracks = track_grid()

    if args.self_test:
        faults, _ = check(text, sram, tracks)
        if faults:
            print(f"the input fails the check itself ({faults[0]}), so no damaged copy can be told apart")
            return 1
        missed = 0
        for label, bad in mutations(text, sram, tracks):
            faults, _ = check(bad, sram, tracks)
            print(f"{'caught' if faults else 'MISSED'}: {label}" + (f" ({faults[0]})" if faults else ""))
            missed += not faults
        return 1 if missed else 0

    faults, summary = check(text, sram, tracks)
    print(summary)
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check: " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
