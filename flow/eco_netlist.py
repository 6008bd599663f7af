"""Gate-level netlist of the layout, read for the metal-only change of 1.2.

Reads the structural Verilog that the layout stage writes and the cells'
logic functions from the kit's Liberty files, and evaluates every net of the
design on many input vectors at once (one bit of a Python integer for each
vector). Register outputs, memory outputs and ports are the free variables;
a target function is written over register outputs by name, and a net
matches when its value equals the target, or its complement, on every
vector. A match found so is a candidate only: the equivalence checks of the
change decide.
"""

import glob
import gzip
import os
import random
import re

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w.\[\]$]+)\s*\((.*?)\)\s*;", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def _name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_liberty_functions(paths):
    """cell -> {'inputs': [...], 'outputs': {pin: function}, 'sequential': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            pos = start
            while depth and pos < len(text):
                brace = text.find("{", pos)
                close = text.find("}", pos)
                if brace != -1 and brace < close:
                    depth += 1
                    pos = brace + 1
                else:
                    depth -= 1
                    pos = close + 1
            body = text[start:pos]
            entry = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
                entry["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    entry["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    # a function belongs to this pin only if no other pin group starts first
                    next_pin = re.search(r"\n\s*pin\s*\(", pin_body)
                    if function and (not next_pin or function.start() < next_pin.start()):
                        entry["outputs"][pin.group(1)] = function.group(1)
                    else:
                        entry["outputs"][pin.group(1)] = None
            cells[name] = entry
    return cells


def kit_liberty(platform_dir):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*")))
    paths += sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "fakeram*.lib")))
    return paths


def compile_function(function, mask):
    """Liberty function -> Python lambda over a dict of pin values."""
    text = function.strip()
    if text in ("0", "1"):
        value = 0 if text == "0" else mask
        return lambda pins: value, []
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|\s+", text)
    out = []
    names = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        if re.match(r"[A-Za-z_]", token):
            if previous in ("name", ")"):
                out.append("&")
            out.append(f"p[{token!r}]")
            names.append(token)
            previous = "name"
        elif token == "!":
            if previous in ("name", ")"):
                out.append("&")
            out.append("M^")
            previous = "!"
        elif token == "*":
            out.append("&")
            previous = "op"
        elif token == "+":
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "(":
            if previous in ("name", ")"):
                out.append("&")
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        else:
            raise ValueError(f"unread Liberty function {function!r}")
    # '!' binds tightest in Liberty; wrap each 'M^' operand
    expression = _bind_not(out)
    code = compile(expression, function, "eval")
    return (lambda pins, code=code, mask=mask: eval(code, {"M": mask, "p": pins})), names


def _bind_not(tokens):
    """Turn ['M^', X] into '(M^X)' where X is a name or a parenthesized group."""
    result = []
    i = 0
    while i < len(tokens):
        if tokens[i] == "M^":
            j = i + 1
            count = 1
            while tokens[j] == "M^":
                j += 1
                count += 1
            if tokens[j] == "(":
                depth = 0
                k = j
                while True:
                    if tokens[k] == "(":
                        depth += 1
                    elif tokens[k] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    k += 1
                operand = _bind_not(tokens[j:k + 1])
                end = k + 1
            else:
                operand = tokens[j]
                end = j + 1
            text = operand
            for _ in range(count):
                text = f"(M^{text})"
            result.append(text)
            i = end
        else:
            result.append(tokens[i])
            i += 1
    return "".join(result)


class Netlist:
    def __init__(self, verilog_path, liberty_paths):
        self.library = read_liberty_functions(liberty_paths)
        self.instances = {}   # name -> (cell, {pin: net})
        self.ports = {}       # name -> direction
        self._read(verilog_path)
        self.drivers = {}     # net -> (instance, pin)
        self.loads = {}       # net -> [(instance, pin)]
        for name, (cell, pins) in self.instances.items():
            entry = self.library.get(cell)
            for pin, net in pins.items():
                if net is None:
                    continue
                if entry and pin in entry["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.find(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            width = match.group(2)
            for port in match.group(3).split(","):
                port = _name(port)
                if width:
                    high, low = (int(v) for v in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{port}[{bit}]"] = match.group(1)
                else:
                    self.ports[port] = match.group(1)
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "assign")):
                continue
            head = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[\w.\[\]$]+)\s*\(", statement, re.S)
            if not head:
                continue
            cell = head.group(1)
            name = _name(head.group(2))
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", statement[head.end():]):
                net = pin.group(2).strip()
                pins[pin.group(1)] = _name(net) if net else None
            self.instances[name] = (cell, pins)

    def simulate(self, variables, vectors, seed=1, bias=None):
        """Values of every net on `vectors` random vectors.

        Free variables: ports that are inputs, and outputs of sequential
        cells and cells without a function. `bias` maps a free net to a
        probability of 1, for targets that are rare under uniform vectors.
        Returns {net: int}.
        """
        rng = random.Random(seed)
        mask = (1 << vectors) - 1
        values = {}
        bias = bias or {}

        def draw(net):
            probability = bias.get(net, 0.5)
            if probability == 0.5:
                return rng.getrandbits(vectors)
            word = 0
            for bit in range(vectors):
                if rng.random() < probability:
                    word |= 1 << bit
            return word

        compiled = {}
        gates = []
        for name, (cell, pins) in sorted(self.instances.items()):
            entry = self.library.get(cell)
            if entry is None:
                raise KeyError(f"cell {cell} of {name} is in no Liberty file read")
            for pin, function in entry["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if entry["sequential"] or function is None:
                    values[net] = draw(net)
                else:
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(function, mask)
                    gates.append((name, pin, net, compiled[key][0], compiled[key][1], pins))
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = draw(port)
        for net, word in variables.items():
            values[net] = word & mask
        # topological order by repeated passes over gates whose inputs are known
        pending = gates
        while pending:
            remaining = []
            for gate in pending:
                name, pin, net, function, names, pins = gate
                inputs = {}
                ready = True
                for input_pin in names:
                    input_net = pins.get(input_pin)
                    if input_net is None:
                        raise KeyError(f"{name} pin {input_pin} is not connected")
                    if input_net in ("1'b0", "1'h0"):
                        inputs[input_pin] = 0
                    elif input_net in ("1'b1", "1'h1"):
                        inputs[input_pin] = mask
                    elif input_net in values:
                        inputs[input_pin] = values[input_net]
                    else:
                        ready = False
                        break
                if ready:
                    values[net] = function(inputs) & mask
                else:
                    remaining.append(gate)
            if len(remaining) == len(pending):
                stuck = ", ".join(sorted(g[0] for g in remaining)[:5])
                raise RuntimeError(f"combinational loop or undriven input at {stuck}")
            pending = remaining
        return values

    def register_output(self, register):
        """Net on the QN pin of a register instance, given by name."""
        if register not in self.instances:
            raise KeyError(f"no register {register}")
        cell, pins = self.instances[register]
        return pins["QN"]
