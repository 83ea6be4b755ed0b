"""Bit-level reading of flat gate netlists, and the kit's cell models for simulation."""

import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_MODEL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        word = match.group()
        if kind == "escaped":
            word = word[1:]
        result.append((kind, word))
    return result


def constant_bits(word):
    if "'" not in word:
        value = int(word)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(32))]
    size, rest = word.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole declared net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self):
        result = []
        for port in self.port_order:
            for bit in self.bits(port):
                result.append((bit, self.directions[port]))
        return result


def parse(text):
    """Modules of a structural netlist: ports, net ranges, instances and assigns."""
    words = tokens(text)
    modules = {}
    index = 0

    def expression(position, module):
        kind, word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position][1] != "}":
                part, position = expression(position, module)
                bits += part
                if words[position][1] == ",":
                    position += 1
            return bits, position + 1
        if kind == "number":
            return constant_bits(word), position + 1
        position += 1
        if position < len(words) and words[position][1] == "[":
            high = int(words[position + 1][1])
            if words[position + 2][1] == ":":
                low = int(words[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)], position
            return [f"{word}[{high}]"], position + 3
        return module.bits(word), position

    while index < len(words):
        if words[index][1] != "module":
            index += 1
            continue
        module = Module(words[index + 1][1])
        modules[module.name] = module
        index += 2
        if words[index][1] == "(":
            index += 1
            while words[index][1] != ")":
                if words[index][1] != ",":
                    module.port_order.append(words[index][1])
                index += 1
            index += 1
        index += 1
        while words[index][1] != "endmodule":
            word = words[index][1]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if words[index][1] == "[":
                    span = (int(words[index + 1][1]), int(words[index + 3][1]))
                    index += 5
                while words[index][1] != ";":
                    if words[index][1] != ",":
                        name = words[index][1]
                        if span:
                            module.ranges[name] = span
                        if word != "wire":
                            module.directions[name] = word
                    index += 1
                index += 1
            elif word == "assign":
                left, index = expression(index + 1, module)
                right, index = expression(index + 1, module)
                for target, source in zip(left, right[-len(left):]):
                    module.assigns.append((target, source))
                index += 1
            else:
                cell = word
                index += 1
                if words[index][1] == "#":
                    raise ValueError(f"netlist: parameters on {cell} are not read")
                instance = words[index][1]
                index += 2
                pins = {}
                while words[index][1] != ")":
                    if words[index][1] == ",":
                        index += 1
                        continue
                    pin = words[index + 1][1]
                    if words[index + 3][1] == ")":
                        pins[pin] = []
                        index += 4
                    else:
                        pins[pin], index = expression(index + 3, module)
                        index += 1
                index += 2
                module.instances.append((cell, instance, pins))
        index += 1
    return modules


def read(path):
    with open(path) as stream:
        return parse(stream.read())


def kit_model_paths():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    paths = [os.path.join(folder, name) for name in KIT_MODEL_FILES]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"cell models not found: {', '.join(missing)}")
    return paths


def kit_cells():
    """Every model cell of the kit with its ordered (pin, direction) list, by base name."""
    cells = {}
    for path in kit_model_paths():
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            pins = [pin.strip() for pin in (header or "").split(",") if pin.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            base = name[:-len("_ASAP7_75t_R")] if name.endswith("_ASAP7_75t_R") else name
            cells[base] = [(pin, directions[pin]) for pin in pins]
    return cells


def split_flavour(cell):
    for flavour in FLAVOURS:
        if cell.endswith(flavour):
            return cell[:-len(flavour)], flavour
    return cell, ""


def is_sequential(base):
    return re.match(r"(SDF|DFF|DHL|DLL|ICG|ASYNC)", base) is not None


KIT_SUFFIX = "_ASAP7_75t_R"
# the kit's R flop and latch models, renamed in a copy so that a wrapper of
# the R name can give them an output delay too
MODEL_SUFFIX = "_ASAP7_75t_R_kit"


def delayed(base):
    return is_sequential(base) and not base.startswith("ICG")


def write_kit_models(folder):
    """Copies of the kit's models with every flop and latch model renamed."""
    paths = []
    for source in kit_model_paths():
        text = open(source).read()
        text = re.sub(r"^(module\s+)(\w+)" + KIT_SUFFIX + r"\b",
                      lambda match: match.group(0) if not delayed(match.group(2))
                      else match.group(1) + match.group(2) + MODEL_SUFFIX, text, flags=re.M)
        path = os.path.join(folder, os.path.basename(source))
        with open(path, "w") as stream:
            stream.write(text)
        paths.append(path)
    return paths


def write_flavour_wrappers(path, used_cells, output_delay):
    """Modules for the cells that the netlists use, on the kit's R models.

    The kit ships behavioural models for its R cells only, and the other Vt
    flavours share their function. Flops and latches of every flavour get a
    small output delay, on the renamed copies that write_kit_models makes,
    because in a simulation without delays a clock path through gates and
    buffers can let a flop take its neighbour's new value at the same edge.
    """
    cells = kit_cells()
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used_cells):
        base, flavour = split_flavour(cell)
        if base not in cells:
            raise SystemExit(f"no kit model for {cell}")
        if not flavour or (flavour == KIT_SUFFIX and not delayed(base)):
            continue
        pins = cells[base]
        delay = output_delay if delayed(base) else None
        model = base + (MODEL_SUFFIX if delay is not None else KIT_SUFFIX)
        header = ", ".join(pin for pin, _ in pins)
        lines.append(f"module {cell} ({header});" if pins else f"module {cell};")
        for pin, direction in pins:
            lines.append(f"    {direction} {pin};")
        connections = []
        for pin, direction in pins:
            if direction == "output" and delay is not None:
                lines.append(f"    wire {pin}_model;")
                lines.append(f"    assign #{delay} {pin} = {pin}_model;")
                connections.append(f".{pin}({pin}_model)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"    {model} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
