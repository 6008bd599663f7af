#!/usr/bin/env python3
"""Write behavioural Verilog models of the kit cells that a netlist uses, from their Liberty functions."""

import argparse
import glob
import gzip
import os
import re
import sys

THRESHOLDS = ("LVT", "RVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
# address bits of each SRAM that a block may use
SRAM_ADDRESS_BITS = {"fakeram_256x64": 8, "fakeram7_128x64": 7}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Gates have no delay, but flops, latches and the SRAM change their outputs
# 50 ps after the clock. A flop behind a longer chain of clock buffers and
# gates then still samples the value from before the edge, as in silicon.
CLOCK_TO_Q_NS = 0.05


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.states = []
        self.clock_gate = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, wanted, cells):
    """Pins, functions and state groups of the wanted cells, by brace depth."""
    depth = 0
    cell = pin = state = None
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
                if match:
                    cell = Cell(match.group(1)) if match.group(1) in wanted else None
                    if cell:
                        cells[cell.name] = cell
            elif cell and depth == 2:
                match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([\w,\s]+?)\"?\s*\)\s*\{", stripped)
                if match and match.group(1) == "pin":
                    pin, state = match.group(2), None
                    cell.pins[pin] = None
                elif match:
                    pin = None
                    state = {"kind": match.group(1), "names": [n.strip() for n in match.group(2).split(",")]}
                    cell.states.append(state)
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
            elif cell and depth == 3:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match and pin:
                    if match.group(1) == "direction":
                        cell.pins[pin] = match.group(2).strip()
                    elif match.group(1) == "function":
                        cell.functions[pin] = match.group(2).strip()
                elif match and state is not None:
                    state[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                pin = state = None


def tokens(text):
    if not re.fullmatch(r"[\sA-Za-z_0-9!'()*&+|^]*", text):
        raise ValueError(f"unknown operator in '{text}'")
    for match in re.finditer(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])", text):
        yield match.group(1)
    yield None


class FunctionParser:
    """Liberty function to a Verilog expression, with ! above ^ above AND above OR."""

    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position]

    def take(self):
        token = self.stream[self.position]
        self.position += 1
        return token

    def parse(self):
        result = self.or_term()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def or_term(self):
        parts = [self.and_term()]
        while self.peek() in ("+", "|"):
            self.take()
            parts.append(self.and_term())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def and_term(self):
        parts = [self.xor_term()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            parts.append(self.xor_term())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def xor_term(self):
        parts = [self.unary()]
        while self.peek() == "^":
            self.take()
            parts.append(self.unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.or_term()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return "(" + result + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        return token


def verilog(function):
    return FunctionParser(function).parse()


def edge_of(clock):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clock)
    if not match:
        raise ValueError(f"clock '{clock}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def model(cell):
    ports = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    outputs = [pin for pin in ports if cell.pins[pin] == "output"]
    inputs = [pin for pin in ports if cell.pins[pin] == "input"]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    if cell.clock_gate:
        # latch_posedge_precontrol: enable and test enable pass while the clock is low
        enable = " | ".join(pin for pin in inputs if pin != "CLK")
        lines += ["  reg enabled;",
                  f"  always @* if (!CLK) enabled = {enable};",
                  f"  assign {outputs[0]} = CLK & enabled;",
                  "endmodule", ""]
        return "\n".join(lines)

    for state in cell.states:
        first, second = state["names"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        if state["kind"] == "ff":
            lines.append(f"  always @({edge_of(state['clocked_on'])}) "
                         f"{first} <= #{CLOCK_TO_Q_NS} {verilog(state['next_state'])};")
        else:
            lines.append(f"  always @* if ({verilog(state['enable'])}) "
                         f"{first} <= #{CLOCK_TO_Q_NS} {verilog(state['data_in'])};")
    for pin in outputs:
        if pin not in cell.functions:
            raise ValueError(f"{cell.name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog(cell.functions[pin])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def sram_model(master):
    bits = SRAM_ADDRESS_BITS[master]
    return f"""module {master} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [{bits - 1}:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  reg [63:0] words [0:{2 ** bits - 1}];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      else
        rd_out <= #{CLOCK_TO_Q_NS} words[addr_in];
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    masters -= {"module", "input", "output", "wire", "assign"}

    cells = {}
    for threshold in THRESHOLDS:
        for group in GROUPS:
            for path in glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")):
                read_liberty(path, masters, cells)

    physical = sorted(master for master in masters - set(cells) if PHYSICAL.match(master))
    missing = sorted(masters - set(cells) - set(physical) - set(SRAM_ADDRESS_BITS))
    if missing:
        print(f"cell models: no Liberty cell for {', '.join(missing)}")
        return 1

    with open(args.output, "w") as out:
        out.write(f"// generated by scripts/scan_shift/cell_models.py from {args.netlist}\n")
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            out.write(model(cells[name]) + "\n")
        for name in physical:
            out.write(f"module {name} ();\nendmodule\n\n")
        for master in sorted(masters & set(SRAM_ADDRESS_BITS)):
            out.write(sram_model(master))
    print(f"cell models: {len(masters)} masters written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
