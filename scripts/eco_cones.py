# ----------------------------------------------------------------------------
# eco_cones.py : changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))

from netlist import CheckError, Kit, load_design  # noqa: E402


# ============================================================================
# Netlist view
# ============================================================================

class View:
    """Drivers, loads and cell kinds of one flat netlist"""

    def __init__(self, design, kit, boxes):
        self.design = design
        self.kit = kit
        self.boxes = boxes
        self.leaves = {leaf.path: leaf for leaf in design.leaves}
        self.driver = {}
        self.loads = {}
        for leaf in design.leaves:
            for pin, net in leaf.pins.items():
                if self.direction(leaf, pin) == "output":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (leaf.path, pin)
                else:
                    self.loads.setdefault(net, []).append((leaf.path, pin))
        self.port_of = {}
        for port, (direction, bits) in design.ports.items():
            for index, net in enumerate(bits):
                name = port if len(bits) == 1 else f"{port}[{len(bits) - 1 - index}]"
                self.port_of[net] = (name, direction)

    def cell(self, leaf):
        return self.kit.cell(leaf.master)

    def direction(self, leaf, pin):
        if leaf.master in self.boxes:
            return self.boxes[leaf.master].get(pin)
        cell = self.cell(leaf)
        if cell is None:
            raise CheckError(f"no view of {leaf.master} ({leaf.path})")
        return cell.pins.get(pin.split("[")[0])

    def kind(self, path):
        leaf = self.leaves[path]
        if leaf.master in self.boxes or leaf.master in self.kit.macros:
            return "macro"
        cell = self.cell(leaf)
        if cell.clock_gate:
            return "clock_gate"
        if cell.sequential:
            return "register"
        return "logic"

    def registers(self):
        return {path for path in self.leaves if self.kind(path) == "register"}

    def clock_gates(self):
        return {path for path in self.leaves if self.kind(path) == "clock_gate"}

    def data_inputs(self, path):
        leaf = self.leaves[path]
        cell = self.cell(leaf)
        return [pin for pin in leaf.pins
                if self.direction(leaf, pin) == "input" and pin not in cell.clock_pins]

    def cone(self, nets):
        """Logic cells in the fan-in of the nets, and the nets at its edge"""
        cells = set()
        edge = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.kind(source[0]) != "logic":
                edge.add(net)
                continue
            cells.add(source[0])
            leaf = self.leaves[source[0]]
            for pin in self.data_inputs(source[0]):
                stack.append(leaf.pins[pin])
        return cells, edge

    def clock_root(self, net):
        """Clock port behind a chain of clock gates and buffers"""
        for _ in range(64):
            if net in self.port_of:
                return self.port_of[net][0]
            source = self.driver.get(net)
            if source is None:
                raise CheckError(f"clock net {net} has no driver")
            leaf = self.leaves[source[0]]
            pin = "CLK" if "CLK" in leaf.pins else "A"
            net = leaf.pins[pin]
        raise CheckError(f"clock net {net} is too deep")


def lef_directions(path):
    """Pin directions of a hardened block's abstract"""
    directions = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# ============================================================================
# Changed logic
# ============================================================================

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="changed register cones of an ECO")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--cells", default="build/cells")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--cache", default="build/checks/cache")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of added cells and nets")
    parser.add_argument("--output", required=True, help="Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True, help="summary of the change")
    args = parser.parse_args()

    try:
        boxes = {}
        for path in args.box:
            boxes.update(lef_directions(path))
        kit = Kit(args.cells, args.platform, args.macro, args.cache)
        released = View(load_design([args.released], args.top), kit, boxes)
        patched = View(load_design([args.patched], args.top), kit, boxes)
    except CheckError as error:
        print(f"FAIL eco_cones: {error}")
        return 1

    # ---- Registers ---------------------------------------------------------

    old_registers = released.registers()
    new_registers = patched.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if removed:
        print(f"FAIL eco_cones: the patch removes registers, first {removed[0]}")
        return 1
    if not added:
        print("FAIL eco_cones: the patch adds no register")
        return 1

    # A kept register changes when its fan-in reads an added register. The
    # equivalence proof of the result shows that no other register changed.
    added_outputs = {}
    for path in added:
        leaf = patched.leaves[path]
        for pin, net in leaf.pins.items():
            if patched.direction(leaf, pin) == "output":
                added_outputs[net] = path

    changed = []
    for path in sorted(new_registers & old_registers):
        leaf = patched.leaves[path]
        nets = [leaf.pins[pin] for pin in patched.data_inputs(path)]
        _, edge = patched.cone(nets)
        if edge & set(added_outputs):
            changed.append(path)

    for net, (port, direction) in patched.port_of.items():
        if direction == "output":
            _, edge = patched.cone([net])
            if edge & set(added_outputs):
                print(f"FAIL eco_cones: output {port} reads an added register")
                return 1

    # ---- Clock gates of added registers ------------------------------------

    # Every added register gets a copy of its gate from the patched netlist,
    # so that no released gate changes its enable.
    gates = {}
    clocks = {}
    for path in added:
        leaf = patched.leaves[path]
        cell = patched.cell(leaf)
        clock_pin = sorted(cell.clock_pins)[0]
        net = leaf.pins[clock_pin]
        source = patched.driver.get(net)
        domain = patched.clock_root(net)
        if source is not None and patched.kind(source[0]) == "clock_gate":
            gates[source[0]] = domain
            clocks[path] = ("gate", source[0], clock_pin, domain)
        else:
            clocks[path] = ("root", "", clock_pin, domain)

    # ---- Cones -------------------------------------------------------------

    roots = []
    for path in added + changed:
        leaf = patched.leaves[path]
        for pin in patched.data_inputs(path):
            roots.append((path, pin, leaf.pins[pin]))
    for path in sorted(gates):
        leaf = patched.leaves[path]
        roots.append((path, "ENA", leaf.pins["ENA"]))

    cone_cells, edge = patched.cone([net for _, _, net in roots])

    # The released cones of the changed registers bound what the ECO can
    # leave without loads
    released_roots = []
    for path in changed:
        leaf = released.leaves[path]
        released_roots += [leaf.pins[pin] for pin in released.data_inputs(path)]
    released_cone, _ = released.cone(released_roots)

    # ---- Net references ----------------------------------------------------

    # Inside the copy a net is new. At its edge it is the released net of a
    # kept register's output, a port, a macro pin or a constant.
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return ("new", new_nets[net])

    def reference(net):
        if net.startswith("1'b"):
            return ("constant", net[-1])
        source = patched.driver.get(net)
        if source is not None and (source[0] in cone_cells or source[0] in added):
            return new_net(net)
        if source is not None:
            path, pin = source
            kind = patched.kind(path)
            if kind == "register" and path in old_registers:
                return ("pin", path, pin)
            if kind == "macro":
                return ("pin", path, pin)
            raise CheckError(f"net {net} at the cone's edge comes from {kind} {path}")
        if net in patched.port_of:
            return ("port", patched.port_of[net][0])
        raise CheckError(f"net {net} has no driver")

    def cell_name(path):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", path)

    lines = []
    try:
        # Copied logic
        lines.append("set eco_logic {")
        for path in sorted(cone_cells):
            leaf = patched.leaves[path]
            pins = []
            for pin, net in sorted(leaf.pins.items()):
                pins.append(f"{{{pin} {{{' '.join(reference(net))}}}}}")
            lines.append(f"  {{{cell_name(path)} {leaf.master} {{{' '.join(pins)}}}}}")
        lines.append("}")

        # Added registers: name, synthesized master, data pins, clock
        lines.append("set eco_registers {")
        for path in added:
            leaf = patched.leaves[path]
            kind, gate, clock_pin, domain = clocks[path]
            pins = []
            for pin, net in sorted(leaf.pins.items()):
                if pin == clock_pin:
                    continue
                pins.append(f"{{{pin} {{{' '.join(reference(net) if patched.direction(leaf, pin) == 'input' else new_net(net))}}}}}")
            clock = cell_name(gate) if kind == "gate" else "root"
            lines.append(f"  {{{tcl_word(path)} {leaf.master} {clock_pin} {clock} {domain} {{{' '.join(pins)}}}}}")
        lines.append("}")

        # Copied clock gates: name, master, enable, domain
        lines.append("set eco_gates {")
        for path in sorted(gates):
            leaf = patched.leaves[path]
            enable = " ".join(reference(leaf.pins["ENA"]))
            lines.append(f"  {{{cell_name(path)} {leaf.master} {{{enable}}} {gates[path]}}}")
        lines.append("}")

        # Kept registers whose data input changes
        lines.append("set eco_changed {")
        for path in changed:
            leaf = patched.leaves[path]
            pins = []
            for pin in patched.data_inputs(path):
                pins.append(f"{{{pin} {{{' '.join(reference(leaf.pins[pin]))}}}}}")
            lines.append(f"  {{{tcl_word(path)} {{{' '.join(pins)}}}}}")
        lines.append("}")
    except CheckError as error:
        print(f"FAIL eco_cones: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the released and patched netlists\n")
        handle.write("\n".join(lines) + "\n")

    summary = [
        f"{'registers added':<28} {len(added):>6}",
        f"{'registers changed':<28} {len(changed):>6}",
        f"{'clock gates added':<28} {len(gates):>6}",
        f"{'logic cells copied':<28} {len(cone_cells):>6}",
        f"{'nets added':<28} {len(new_nets):>6}",
        f"{'nets read at the cone edge':<28} {len(edge):>6}",
        f"{'released cone cells':<28} {len(released_cone):>6}",
        "",
    ]
    summary += [f"added    {path}" for path in added]
    summary += [f"changed  {path}" for path in changed]
    summary += [f"gate     {path} ({domain})" for path, domain in sorted(gates.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
