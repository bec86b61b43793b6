# ----------------------------------------------------------------------------
# eco_cones.py : changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))

from netlist import CheckError, Kit, load_design  # noqa: E402
from eco_match import VECTOR_MASK, Functions, Prover, Vectors  # noqa: E402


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
        if cell is None and leaf.master in self.kit.physical:
            return "physical"
        if cell is None:
            raise CheckError(f"no view of {leaf.master} ({path})")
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

    def cone(self, nets, stop=frozenset()):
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
            if source is None or net in stop or self.kind(source[0]) != "logic":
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


# ============================================================================
# Logic kept in the start database
# ============================================================================

BUFFER_FAMILIES = ("BUF", "HB")

# Nets of a new cone tried as the extra term of a mended input, and the
# gates that add it
RECTIFY_NETS  = 200

# Farthest driver of a reused net from the register that its cone feeds, in
# database units of the start layout
REUSE_RADIUS  = 100000
MEND_INVERTER = "INVx1_ASAP7_75t_R"
MEND_AND      = "AND2x2_ASAP7_75t_R"
MEND_OR       = "OR2x2_ASAP7_75t_R"


def family(master):
    """Function of a master, without drive strength and threshold flavour"""
    name = master.split("_ASAP7_")[0]
    return re.sub(r"x[0-9p]+$", "", name)


def gate_registers(view, through_buffers):
    """Registers behind each clock gate, by the gate's name"""
    clocked = {}
    for path in view.registers():
        leaf = view.leaves[path]
        pin = sorted(view.cell(leaf).clock_pins)[0]
        net = leaf.pins[pin]
        for _ in range(64):
            source = view.driver.get(net)
            if source is None:
                break
            kind = view.kind(source[0])
            if kind == "clock_gate":
                clocked.setdefault(source[0], set()).add(path)
                break
            master = view.leaves[source[0]].master
            if not through_buffers or kind != "logic" or not family(master).startswith(("BUF", "INV", "HB")):
                break
            net = view.leaves[source[0]].pins["A"]
    return {gate: frozenset(paths) for gate, paths in clocked.items()}


def def_locations(path):
    """Placed location of each component of a DEF, by instance name"""
    locations = {}
    pattern = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and not match.group(1).startswith(("FILLER", "TAP")):
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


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


def tcl_cell(name, master, pins):
    """One cell of the copied logic: name, master and its pins' references"""
    words = " ".join("{" + pin + " {" + " ".join(reference) + "}}" for pin, reference in pins)
    return "  {" + name + " " + master + " {" + words + "}}"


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
    parser.add_argument("--support", action="store_true",
                        help="also take kept registers and clock gates whose fan-in reads other sources")
    parser.add_argument("--start", default=None,
                        help="netlist of the start database, whose logic the copied cones reuse")
    parser.add_argument("--start-def", default=None,
                        help="placed start database, so that the nearest of equal nets is reused")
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
        start = View(load_design([args.start], args.top), kit, boxes) if args.start else None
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
    # A kept register or clock gate changes when its fan-in reads an added
    # register, or when the registers, ports and macro pins that its fan-in
    # reads differ between the netlists. The equivalence proof of the result
    # shows that no other register changed.
    added_outputs = {}
    for path in added:
        leaf = patched.leaves[path]
        for pin, net in leaf.pins.items():
            if patched.direction(leaf, pin) == "output":
                added_outputs[net] = path

    def control_pins(view, path):
        if view.kind(path) == "clock_gate":
            return ["ENA"]
        return view.data_inputs(path)

    def support(view, nets):
        _, edge = view.cone(nets)
        names = set()
        for net in edge:
            source = view.driver.get(net)
            if source is not None:
                names.add(source)
            elif net in view.port_of:
                names.add(("port", view.port_of[net][0]))
            else:
                names.add(("net", net))
        return names, edge

    # Synthesis numbers its clock gates, so a kept gate is known by the
    # registers that it clocks
    kept_gates = {}
    start_gates = {}
    if args.support:
        released_gates = {paths: gate for gate, paths in gate_registers(released, False).items()}
        for gate, paths in gate_registers(patched, False).items():
            if paths in released_gates:
                kept_gates[gate] = released_gates[paths]
        if start:
            start_gates = {paths: gate for gate, paths in gate_registers(start, True).items()}
            patched_gates = gate_registers(patched, False)

    changed = []
    kept = sorted(new_registers & old_registers) + sorted(kept_gates)
    for path in kept:
        leaf = patched.leaves[path]
        nets = [leaf.pins[pin] for pin in control_pins(patched, path)]
        names, edge = support(patched, nets)
        if edge & set(added_outputs):
            changed.append(path)
            continue
        if not args.support:
            continue
        old_leaf = released.leaves[kept_gates.get(path, path)]
        old_names, _ = support(released, [old_leaf.pins[pin] for pin in control_pins(released, old_leaf.path)])
        if names != old_names:
            changed.append(path)
    if not added and not changed:
        print("FAIL eco_cones: the patch adds no register and changes none")
        return 1

    for net, (port, direction) in patched.port_of.items():
        if direction == "output":
            names, edge = support(patched, [net])
            if edge & set(added_outputs):
                print(f"FAIL eco_cones: output {port} reads an added register")
                return 1
            if not args.support:
                continue
            old_net = next((n for n, (p, d) in released.port_of.items() if p == port), None)
            if old_net is None or support(released, [old_net])[0] != names:
                print(f"FAIL eco_cones: the patch changes the logic of output {port}")
                return 1

    # ---- Logic kept in the start database ----------------------------------

    # A net of the patched cones whose function the start database already
    # drives is read there, not copied. Random vectors find the candidates
    # and a solver proves each pair, with the pairs proved before as cut
    # points. A changed register or gate whose new input is proved equal to
    # its input in the start database is left alone.
    reused = {}
    rectified = {}
    if start:
        functions = Functions(kit)
        patched_vectors = Vectors(patched, functions)
        start_vectors = Vectors(start, functions)
        prover = Prover(patched, start, functions)
        candidates = {}
        for leaf in start.design.leaves:
            if start.kind(leaf.path) != "logic" or family(leaf.master).startswith(BUFFER_FAMILIES):
                continue
            for pin, net in leaf.pins.items():
                if start.direction(leaf, pin) == "output":
                    vector = start_vectors.vector(net)
                    if not Vectors.constant(vector):
                        candidates.setdefault(vector, []).append((net, leaf.path, pin))

        # Each cell of the cones is anchored at the start database's place of
        # the first register or gate whose input it feeds
        locations = def_locations(args.start_def) if args.start_def else {}
        control_nets = [(path, patched.leaves[path].pins[pin]) for path in added + changed
                        for pin in control_pins(patched, path)]
        full_cells, _ = patched.cone([net for _, net in control_nets])
        order = []
        placed = set()
        anchor = {}
        for root, net in control_nets:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                source = patched.driver.get(current)
                if source is None or source[0] not in full_cells or source[0] in placed:
                    continue
                if expanded:
                    placed.add(source[0])
                    order.append(source[0])
                    if root in kept_gates:
                        anchor[source[0]] = locations.get(start_gates.get(patched_gates[root]))
                    else:
                        anchor[source[0]] = locations.get(root)
                    continue
                stack.append((current, True))
                leaf = patched.leaves[source[0]]
                for pin in patched.data_inputs(source[0]):
                    stack.append((leaf.pins[pin], False))
        for path in order:
            leaf = patched.leaves[path]
            for pin, net in leaf.pins.items():
                if patched.direction(leaf, pin) != "output":
                    continue
                # A far net would bring a long wire into the new logic, so it
                # is copied instead
                offers = candidates.get(patched_vectors.vector(net), [])
                here = anchor.get(path)
                if here:
                    def distance(offer):
                        place = locations.get(offer[1])
                        return abs(place[0] - here[0]) + abs(place[1] - here[1]) if place else float("inf")
                    offers = [offer for offer in sorted(offers, key=distance) if distance(offer) <= REUSE_RADIUS]
                for start_net, start_path, start_pin in offers[:3]:
                    if prover.equal(net, start_net):
                        reused[net] = (start_path, start_pin)
                        prover.cut(net, start_net)
                        break

        def start_control(path):
            if path in kept_gates:
                paths = patched_gates[path]
                if paths not in start_gates:
                    raise CheckError(f"no gate of the start database clocks the registers of {path}")
                return start.leaves[start_gates[paths]], ["ENA"]
            return start.leaves[path], control_pins(patched, path)

        # Without cut points, since a reused net may stand for another copy
        # of the start database's input than the one the register reads
        whole = Prover(patched, start, functions)
        unchanged = []
        try:
            for path in changed:
                start_leaf, pins = start_control(path)
                leaf = patched.leaves[path]
                if all(patched_vectors.vector(leaf.pins[pin]) == start_vectors.vector(start_leaf.pins[pin])
                       and whole.equal(leaf.pins[pin], start_leaf.pins[pin]) for pin in pins):
                    unchanged.append(path)
        except CheckError as error:
            print(f"FAIL eco_cones: {error}")
            return 1
        changed = [path for path in changed if path not in unchanged]

        # An input that is its released logic with one more term is mended
        # there by one gate, which keeps the released timing: the nets of the
        # new cone nearest the input are tried as that term, on the vectors
        # first and then by the solver.
        def combine(operator, negate, old, term):
            term = tuple(VECTOR_MASK ^ value for value in term) if negate else term
            if operator == "and":
                return tuple(a & b for a, b in zip(old, term))
            return tuple(a | b for a, b in zip(old, term))

        stop = frozenset(reused)

        def copy_cost(net):
            return len(patched.cone([net], stop)[0])

        for path in changed:
            start_leaf, pins = start_control(path)
            leaf = patched.leaves[path]
            for pin, start_pin in zip(control_pins(patched, path), pins):
                target = patched_vectors.vector(leaf.pins[pin])
                old = start_vectors.vector(start_leaf.pins[start_pin])
                queue = [leaf.pins[pin]]
                seen = set()
                offers = []
                while queue and len(seen) < RECTIFY_NETS:
                    net = queue.pop(0)
                    if net in seen:
                        continue
                    seen.add(net)
                    if net != leaf.pins[pin]:
                        term = patched_vectors.vector(net)
                        for operator, negate in (("and", True), ("and", False), ("or", False), ("or", True)):
                            if combine(operator, negate, old, term) == target:
                                offers.append((copy_cost(net), len(offers), operator, negate, net))
                    source = patched.driver.get(net)
                    if source is not None and patched.kind(source[0]) == "logic" and net not in reused:
                        queue += [patched.leaves[source[0]].pins[name] for name in patched.data_inputs(source[0])]
                whole_cost = copy_cost(leaf.pins[pin])
                for cost, _, operator, negate, net in sorted(offers):
                    if cost + 2 >= whole_cost:
                        break
                    if whole.equal(leaf.pins[pin], start_leaf.pins[start_pin], operator, net, negate):
                        rectified[(path, pin)] = (operator, negate, net, start_leaf.pins[start_pin])
                        break
        print(f"eco_cones: {len(reused)} nets reused, {len(unchanged)} candidates proved unchanged, "
              f"{len(rectified)} inputs mended by one gate, {prover.calls + whole.calls} proofs")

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
        for pin in control_pins(patched, path):
            if (path, pin) in rectified:
                roots.append((path, pin, rectified[(path, pin)][2]))
            else:
                roots.append((path, pin, leaf.pins[pin]))
    for path in sorted(gates):
        leaf = patched.leaves[path]
        roots.append((path, "ENA", leaf.pins["ENA"]))

    cone_cells, edge = patched.cone([net for _, _, net in roots], frozenset(reused))

    # The released cones of the changed registers bound what the ECO can
    # leave without loads
    released_roots = []
    for path in changed:
        leaf = released.leaves[kept_gates.get(path, path)]
        released_roots += [leaf.pins[pin] for pin in control_pins(released, leaf.path)]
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
        if net in reused:
            return ("pin",) + reused[net]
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

    def database_name(path):
        if path not in kept_gates:
            return path
        if not start:
            return kept_gates[path]
        paths = patched_gates[path]
        if paths not in start_gates:
            raise CheckError(f"no gate of the start database clocks the registers of {path}")
        return start_gates[paths]

    def cell_name(path):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", path)

    # The released input of a mended register, read at its driver
    def start_reference(net):
        source = start.driver.get(net)
        if source is None:
            raise CheckError(f"start net {net} has no driver")
        return ("pin",) + source

    mending = []
    mended = {}
    try:
        for (path, pin), (operator, negate, term, old) in sorted(rectified.items()):
            name = f"{cell_name(path)}_{pin}_mend"
            term_reference = reference(term)
            if negate:
                pins = [("A", term_reference), ("Y", ("new", f"{name}_inv_net"))]
                mending.append(tcl_cell(f"{name}_inv", MEND_INVERTER, pins))
                term_reference = ("new", f"{name}_inv_net")
            master = MEND_AND if operator == "and" else MEND_OR
            pins = [("A", start_reference(old)), ("B", term_reference), ("Y", ("new", f"{name}_net"))]
            mending.append(tcl_cell(name, master, pins))
            mended[(path, pin)] = ("new", f"{name}_net")
    except CheckError as error:
        print(f"FAIL eco_cones: {error}")
        return 1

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
        lines += mending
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

        # Kept registers whose data input changes, and kept clock gates whose
        # enable changes
        lines.append("set eco_changed {")
        for path in changed:
            leaf = patched.leaves[path]
            pins = []
            for pin in control_pins(patched, path):
                target = mended.get((path, pin)) or reference(leaf.pins[pin])
                pins.append(f"{{{pin} {{{' '.join(target)}}}}}")
            lines.append(f"  {{{tcl_word(database_name(path))} {{{' '.join(pins)}}}}}")
        lines.append("}")
    except CheckError as error:
        print(f"FAIL eco_cones: {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the released and patched netlists\n")
        handle.write("\n".join(lines) + "\n")

    summary = [
        f"{'registers added':<28} {len(added):>6}",
        f"{'registers changed':<28} {sum(1 for path in changed if patched.kind(path) == 'register'):>6}",
        f"{'clock gates changed':<28} {sum(1 for path in changed if patched.kind(path) == 'clock_gate'):>6}",
        f"{'clock gates added':<28} {len(gates):>6}",
        f"{'logic cells copied':<28} {len(cone_cells):>6}",
        f"{'mending gates':<28} {len(mending):>6}",
        f"{'nets added':<28} {len(new_nets):>6}",
        f"{'nets read at the cone edge':<28} {len(edge):>6}",
        f"{'nets reused from the start':<28} {sum(1 for net in edge if net in reused):>6}",
        f"{'released cone cells':<28} {len(released_cone):>6}",
        "",
    ]
    summary += [f"added    {path}" for path in added]
    summary += [f"changed  {path}" + (" (mended)" if any((path, pin) in mended for pin in control_pins(patched, path))
                                      else "") for path in changed]
    summary += [f"gate     {path} ({domain})" for path, domain in sorted(gates.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:10]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
