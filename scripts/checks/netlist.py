# ----------------------------------------------------------------------------
# netlist.py : gate netlist, Liberty and LEF readers for checks
# ----------------------------------------------------------------------------

import gzip
import json
import os
import re
import sys


class CheckError(Exception):
    pass


def fail_line(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def report(name, passed, figure, detail=""):
    verdict = "PASS" if passed else "FAIL"
    line = f"{verdict} {name}: {figure}"
    if detail:
        line += f" ({detail})"
    print(line)
    return 0 if passed else 1


# ============================================================================
# Liberty
# ============================================================================

class LibCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.sequential = False
        self.flop = False
        self.clock_gate = False
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_output = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "sequential"
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) == 1 and len(inputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return "logic"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="latin-1")
    return open(path, "r", encoding="latin-1")


GROUP_RE = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE_RE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;?\s*$")


def read_liberty(path, names_only=False):
    """Cells of one Liberty file, by name"""
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    bus_types = {}
    type_name = None
    in_comment = False
    library_seen = False
    with open_text(path) as handle:
        for line in handle:
            if in_comment or "/*" in line:
                text = ""
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            rest = ""
                        else:
                            rest = rest[end + 2:]
                            in_comment = False
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            text += rest
                            rest = ""
                        else:
                            text += rest[:start]
                            rest = rest[start + 2:]
                            in_comment = True
                line = text
            opens = line.count("{")
            closes = line.count("}")
            if opens or closes:
                if '"' in line:
                    stripped = re.sub(r'"[^"]*"', "", line)
                    opens = stripped.count("{")
                    closes = stripped.count("}")
            group = GROUP_RE.match(line) if opens else None
            if group:
                kind, argument = group.group(1), group.group(2).strip()
                level = depth + 1
                if kind == "cell" and cell is None:
                    cell = LibCell(argument)
                    cell_depth = level
                elif kind == "library":
                    library_seen = True
                elif kind == "type" and cell is None:
                    type_name = argument
                    bus_types[type_name] = [0, 0]
                elif cell is not None and not names_only:
                    if kind in ("pin", "bus") and pin is None:
                        pin = [argument, kind, None, None, False]
                        pin_depth = level
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell.sequential = True
                        if kind in ("ff", "ff_bank"):
                            cell.flop = True
            elif cell is not None and not names_only:
                attribute = ATTRIBUTE_RE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == cell_depth:
                        if key == "area":
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                            cell.sequential = True
                    elif pin is not None and depth == pin_depth:
                        if key == "direction":
                            pin[2] = value
                        elif key == "function":
                            pin[3] = value
                        elif key == "clock" and value == "true":
                            pin[4] = True
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = pin[0]
            elif type_name is not None:
                attribute = ATTRIBUTE_RE.match(line)
                if attribute and attribute.group(1) in ("bit_from", "bit_to"):
                    index = 0 if attribute.group(1) == "bit_from" else 1
                    bus_types[type_name][index] = int(attribute.group(2))
            depth += opens - closes
            if depth < 0:
                raise CheckError(f"{path}: unbalanced braces")
            if pin is not None and depth < pin_depth:
                name, kind, direction, function, clock = pin
                cell.pins[name] = direction
                if function:
                    cell.functions[name] = function
                if clock:
                    cell.clock_pins.add(name)
                pin = None
            if cell is not None and depth < cell_depth:
                cells[cell.name] = cell
                cell = None
            if type_name is not None and depth == 0:
                type_name = None
    if depth != 0:
        raise CheckError(f"{path}: file ends inside a group")
    if not library_seen:
        raise CheckError(f"{path}: no library group")
    return cells


def read_libraries(paths, names_only=False):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing library {path}")
        cells.update(read_liberty(path, names_only))
    if not cells:
        raise CheckError(f"no cells in {', '.join(paths)}")
    return cells


# ============================================================================
# LEF
# ============================================================================

def read_lef_classes(paths):
    """Macro name to its LEF class"""
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        with open(path, "r", encoding="latin-1") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN_RE = re.compile(
    r"\\(\S+)"                              # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"           # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"  # sized constant
    r"|(\d+)"                               # number
    r"|(\S)"                                # punctuation
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"(?m)^\s*`[^\n]*", " ", text)
    return text


def tokenize(text):
    tokens = []
    for match in TOKEN_RE.finditer(text):
        escaped, identifier, constant, number, punctuation = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif identifier is not None:
            tokens.append(("id", identifier))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("p", punctuation))
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first"""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        value = int(digits)
        bits = format(value, "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}' at token {self.position}")
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "eof":
                raise CheckError(f"{self.path}: no '{value}' before the end")
            self.take()
        self.take()

    def parse_range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return (msb, lsb)

    def parse_expression(self):
        """Bits of an expression, most significant first; a name alone stays whole"""
        token = self.peek()
        if token[1] == "{":
            self.take()
            parts = []
            while True:
                if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                    count = int(self.take()[1])
                    self.take()
                    inner = self.parse_expression()
                    self.expect("}")
                    parts.extend(inner * count)
                else:
                    parts.extend(self.parse_expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return parts
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "num":
            self.take()
            return constant_bits(f"32'd{token[1]}")
        if token[0] == "id":
            self.take()
            name = token[1]
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take()[1])
                    self.expect("]")
                    step = -1 if first >= second else 1
                    return [("bit", name, index) for index in range(first, second + step, step)]
                self.expect("]")
                return [("bit", name, first)]
            return [("whole", name)]
        raise CheckError(f"{self.path}: unexpected '{token[1]}' in a connection")

    def parse_module(self):
        self.expect("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in ("input", "output", "inout"):
                    direction = token[1]
                    while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                        self.take()
                    width = self.parse_range() if self.peek()[1] == "[" else None
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.ranges[name] = width
                elif token[0] == "id":
                    module.ports.append(token[1])
            self.take()
        self.expect(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[0] == "eof":
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if token[1] in DECLARATIONS:
                self.parse_declaration(module)
            elif token[1] == "assign":
                self.take()
                while True:
                    left = self.parse_expression()
                    self.expect("=")
                    right = self.parse_expression()
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.expect(";")
            elif token[1] in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise CheckError(f"{self.path}: '{token[1]}' in module {module.name} is not a gate netlist")
            elif token[0] == "id":
                self.parse_instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{token[1]}' in module {module.name}")

    def skip_balanced(self):
        depth = 1
        while depth:
            token = self.take()
            if token[0] == "eof":
                raise CheckError(f"{self.path}: unbalanced parentheses")
            if token[1] == "(":
                depth += 1
            elif token[1] == ")":
                depth -= 1

    def parse_declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                module.ranges[name] = width
            elif name not in module.ranges:
                module.ranges[name] = width
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("whole", name)], ["1'b0" if kind == "supply0" else "1'b1"]))
            if self.peek()[1] == "=":
                self.take()
                right = self.parse_expression()
                module.assigns.append(([("whole", name)], right))
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.expect(";")

    def parse_instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            self.skip_balanced()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise CheckError(f"{self.path}: instance array {name} is not supported")
        self.expect("(")
        connections = {}
        positional = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.expect("(")
                if self.peek()[1] == ")":
                    bits = []
                else:
                    bits = self.parse_expression()
                self.expect(")")
                connections[pin] = bits
            else:
                positional.append(self.parse_expression())
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances.append((master, name, connections, positional))


def parse_verilog(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        with open(path, "r", encoding="latin-1") as handle:
            text = strip_comments(handle.read())
        parser = Parser(tokenize(text), path)
        while parser.peek()[0] != "eof":
            if parser.peek()[1] != "module":
                raise CheckError(f"{path}: '{parser.peek()[1]}' outside a module")
            module = parser.parse_module()
            modules[module.name] = module
    return modules


# ============================================================================
# Flat design
# ============================================================================

class Leaf:
    __slots__ = ("path", "master", "pins")

    def __init__(self, path, master, pins):
        self.path = path
        self.master = master
        self.pins = pins


class Design:
    """Leaf instances of a linked netlist, with nets joined across hierarchy"""

    def __init__(self, modules, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.parent = {}
        self.leaves = []
        self.hierarchy = {}
        self.ports = {}
        top_module = modules[top]
        for port in top_module.ports:
            self.ports[port] = (top_module.directions.get(port), self.bit_names(top_module, "", ("whole", port)))
        self.expand(top_module, "", ())

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants and upper-level names stay the representative
        if second.startswith("1'b") or (not first.startswith("1'b") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first

    def bit_names(self, module, prefix, item):
        if isinstance(item, str):
            return [item]
        if item[0] == "bit":
            return [f"{prefix}{item[1]}[{item[2]}]"]
        name = item[1]
        width = module.ranges.get(name)
        if width is None:
            return [f"{prefix}{name}"]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{prefix}{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression_bits(self, module, prefix, bits):
        names = []
        for item in bits:
            names.extend(self.bit_names(module, prefix, item))
        return names

    def expand(self, module, prefix, stack):
        if module.name in stack:
            raise CheckError(f"module {module.name} instantiates itself")
        for left, right in module.assigns:
            left_bits = self.expression_bits(module, prefix, left)
            right_bits = self.expression_bits(module, prefix, right)
            if len(right_bits) < len(left_bits):
                right_bits = ["1'b0"] * (len(left_bits) - len(right_bits)) + right_bits
            right_bits = right_bits[len(right_bits) - len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                self.join(source, target)

        for master, name, connections, positional in module.instances:
            path = f"{prefix}{name}"
            child = self.modules.get(master)
            if child is not None:
                if positional:
                    connections = dict(connections)
                    for port, bits in zip(child.ports, positional):
                        connections[port] = bits
                child_prefix = path + "/"
                for port, bits in connections.items():
                    outer = self.expression_bits(module, prefix, bits)
                    inner = self.bit_names(child, child_prefix, ("whole", port))
                    if not outer:
                        continue
                    if len(outer) != len(inner):
                        raise CheckError(f"{path}: port {port} has {len(inner)} bits, "
                                         f"connection has {len(outer)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.join(outer_bit, inner_bit)
                self.hierarchy[path] = master
                self.expand(child, child_prefix, stack + (module.name,))
            else:
                if positional:
                    raise CheckError(f"{path}: positional connections to leaf cell {master}")
                pins = {}
                for pin, bits in connections.items():
                    outer = self.expression_bits(module, prefix, bits)
                    if not outer:
                        continue
                    if len(outer) == 1:
                        pins[pin] = outer[0]
                    else:
                        width = len(outer)
                        for index, bit in enumerate(outer):
                            pins[f"{pin}[{width - 1 - index}]"] = bit
                self.leaves.append(Leaf(path, master, pins))

    def drivers(self, cell_of):
        """Net to the leaf output that drives it"""
        driven = {}
        for leaf in self.leaves:
            cell = cell_of(leaf.master)
            if cell is None:
                continue
            for pin, net in leaf.pins.items():
                if cell.pins.get(pin.split("[")[0]) == "output":
                    driven[net] = (leaf, pin)
        return driven

    def resolve(self):
        """Representative net of every leaf pin and port bit"""
        for leaf in self.leaves:
            for pin, net in leaf.pins.items():
                leaf.pins[pin] = self.find(net)
        for port, (direction, bits) in self.ports.items():
            self.ports[port] = (direction, [self.find(bit) for bit in bits])


def load_design(paths, top=None):
    modules = parse_verilog(paths)
    design = Design(modules, top_module(modules, top))
    design.resolve()
    return design


def top_module(modules, top):
    if top is None:
        instantiated = set()
        for module in modules.values():
            for master, _, _, _ in module.instances:
                instantiated.add(master)
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise CheckError(f"cannot tell the top module among {sorted(roots)}; give --top")
        return roots[0]
    return top


# ============================================================================
# Kit views
# ============================================================================

def kit_paths(cells_dir, platform_dir, corners=("SS", "TT", "FF")):
    libraries = {}
    for corner in corners:
        found = sorted(
            os.path.join(cells_dir, name) for name in os.listdir(cells_dir)
            if re.match(rf"asap7sc7p5t_\w+_{corner}_nldm_\w+\.lib(\.gz)?$", name)
        ) if os.path.isdir(cells_dir) else []
        if not found:
            raise CheckError(f"no {corner} libraries in {cells_dir}")
        libraries[corner] = found
    return libraries, kit_paths_lef(platform_dir)[1]


def kit_paths_lef(platform_dir):
    """Technology LEF and the cell LEFs of the three flavours"""
    folder = os.path.join(platform_dir, "lef")
    if not os.path.isdir(folder):
        raise CheckError(f"no LEF folder {folder}")
    lefs = sorted(
        os.path.join(folder, name) for name in os.listdir(folder)
        if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_\w+\.lef$", name)
    )
    if len(lefs) != 3:
        raise CheckError(f"expected three cell LEFs under {folder}, found {len(lefs)}")
    return os.path.join(folder, "asap7_tech_1x_201209.lef"), lefs


def cached_cells(cache_path, libraries, names_only):
    """Liberty digest, kept beside the checks' build output"""
    stamp = [[path, os.path.getsize(path), os.path.getmtime(path)] for path in libraries]
    if cache_path and os.path.isfile(cache_path):
        with open(cache_path) as handle:
            cached = json.load(handle)
        if cached.get("stamp") == stamp and cached.get("names_only") == names_only:
            cells = {}
            for name, record in cached["cells"].items():
                cell = LibCell(name)
                cell.area = record["area"]
                cell.sequential = record["sequential"]
                cell.flop = record["flop"]
                cell.clock_gate = record["clock_gate"]
                cell.pins = record["pins"]
                cell.functions = record["functions"]
                cell.clock_pins = set(record["clock_pins"])
                cell.gate_output = record["gate_output"]
                cells[name] = cell
            return cells
    cells = read_libraries(libraries, names_only)
    if cache_path:
        os.makedirs(os.path.dirname(cache_path), exist_ok=True)
        records = {
            name: {
                "area": cell.area, "sequential": cell.sequential, "flop": cell.flop,
                "clock_gate": cell.clock_gate,
                "pins": cell.pins, "functions": cell.functions, "clock_pins": sorted(cell.clock_pins),
                "gate_output": cell.gate_output,
            }
            for name, cell in cells.items()
        }
        with open(cache_path + ".new", "w") as handle:
            json.dump({"stamp": stamp, "names_only": names_only, "cells": records}, handle)
        os.replace(cache_path + ".new", cache_path)
    return cells


class Kit:
    """Approved cells by corner, macros, physical-only cells"""

    def __init__(self, cells_dir, platform_dir, macros, cache_dir=None):
        libraries, lefs = kit_paths(cells_dir, platform_dir)
        self.by_corner = {}
        for corner, paths in libraries.items():
            cache = os.path.join(cache_dir, f"liberty_{corner}.json") if cache_dir else None
            self.by_corner[corner] = cached_cells(cache, paths, names_only=(corner != "SS"))
        self.cells = self.by_corner["SS"]
        self.approved = set(self.cells)
        for corner, cells in self.by_corner.items():
            self.approved &= set(cells)
        self.classes = read_lef_classes(lefs)
        self.physical = {
            name for name, lef_class in self.classes.items()
            if lef_class.startswith(PHYSICAL_CLASSES) and name not in self.cells
        }
        self.macros = {}
        for macro in macros:
            path = os.path.join(platform_dir, "lib", "NLDM", f"{macro}.lib")
            found = read_libraries([path])
            if macro not in found:
                raise CheckError(f"{path} has no cell {macro}")
            self.macros[macro] = found[macro]

    def cell(self, master):
        if master in self.cells:
            return self.cells[master]
        return self.macros.get(master)


def leaf_name(path):
    return path.rsplit("/", 1)[-1]


# Spare cells of the islands and their ties, at any level of the hierarchy
SPARE_NAME = re.compile(r"spare_i\d+_\w+")


def is_spare(path):
    return SPARE_NAME.fullmatch(leaf_name(path)) is not None


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", master)
    return match.group(1) if match else None


def common_arguments(parser):
    parser.add_argument("--cells", default="build/cells", help="pruned libraries")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro name")
    parser.add_argument("--cache", default="build/checks/cache", help="Liberty digest folder")
    parser.add_argument("--top", default=None, help="top module of the netlist")
    parser.add_argument("--partition", action="append", default=[], help="hardened partition, left out")
    parser.add_argument("--label", default=None, help="name of the level in the result line")
