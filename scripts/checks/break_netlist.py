#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py : faulty netlist and DEF copies for the checks' tests
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def break_unapproved(text):
    # Three buffers become HB1xp67, which the cell list removes
    text, count = re.subn(r"\bBUFx2_ASAP7_75t_R\b", "HB1xp67_ASAP7_75t_R", text, count=3)
    return text, count == 3


def break_slvt(text):
    # Every LVT and RVT cell becomes SLVT
    text, count = re.subn(r"\b(\w+)_ASAP7_75t_(?:R|L)\b", r"\1_ASAP7_75t_SL", text)
    return text, count > 0


def break_ungated(text):
    # Clock gate outputs are cut, so no flop is behind a gate
    text, count = re.subn(r"\.GCLK\s*\(", ".GCLK_CUT(", text)
    return text, count > 0


def break_hold(text, area=None):
    # One BUFx2 is 0.0729 um2. The copy gains enough of them to pass 10 %
    # of the area given.
    count = int((area or 1000.0) * 0.12 / 0.0729) + 1
    lines = [f"  BUFx2_ASAP7_75t_R hold{index} (.A(hold_net{index}), .Y(hold_net{index + 1}));"
             for index in range(count)]
    position = text.rfind("endmodule")
    if position < 0:
        return text, False
    return text[:position] + "\n".join(lines) + "\n" + text[position:], True


def break_chain(text):
    # The scan input of a flop midway along the file is tied low
    matches = list(re.finditer(r"\.SI\s*\(\s*([^()]*?)\s*\)", text))
    if not matches:
        return text, False
    middle = matches[len(matches) // 2]
    return text[:middle.start()] + ".SI(1'b0)" + text[middle.end():], True


def break_reset(text, signal="cfg_ack"):
    # The register loses its reset and holds a set value, so it starts and
    # stays unknown even where the simulator resolves an unknown condition
    pattern = re.compile(r"if\s*\(\s*!\s*\w+\s*\)\s*begin(?:(?!\bend\b).)*?(\b" + re.escape(signal)
                         + r"\s*<=\s*[^;]*;)", re.S)
    match = pattern.search(text)
    if not match:
        return text, False
    text = text[:match.start(1)] + text[match.end(1):]
    update = re.compile(r"\b(" + re.escape(signal) + r")\s*<=\s*([^;]*);")
    match = update.search(text, match.start(1))
    if not match:
        return text, False
    held = f"{signal} <= {signal} | ({match.group(2)});"
    return text[:match.start()] + held + text[match.end():], True


def break_netlist_reset(text, signal, source):
    # The flop behind an output port takes its own inverted output as data,
    # as a register without reset that only toggles would
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import netlist
    design = netlist.load_design([source])
    if signal not in design.ports:
        return text, False
    net = design.ports[signal][1][-1]
    drivers = {}
    for leaf in design.leaves:
        for pin in ("Y", "QN", "Q"):
            if pin in leaf.pins:
                drivers[leaf.pins[pin]] = (leaf, pin)
    for _ in range(16):
        if net not in drivers:
            return text, False
        leaf, pin = drivers[net]
        if pin in ("QN", "Q") and "D" in leaf.pins:
            break
        if "A" not in leaf.pins:
            return text, False
        net = leaf.pins["A"]
    else:
        return text, False
    name = re.escape(leaf.path)
    block = re.compile(r"(\\?" + name + r"\s*\()(.*?)(\);)", re.S)
    match = block.search(text)
    if not match:
        return text, False
    body = match.group(2)
    output = re.search(r"\.(QN|Q)\s*\(([^()]*)\)", body)
    if not output:
        return text, False
    body = re.sub(r"\.D\s*\([^()]*\)", f".D({output.group(2).strip()})", body, count=1)
    return text[:match.start(2)] + body + text[match.end(2):], True


def drop_components(text, pattern):
    # Components whose name matches leave the DEF, and its count follows
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return text, False
    kept = []
    dropped = 0
    for line in section.group(2).splitlines(keepends=True):
        name = re.match(r"\s*- (\S+) ", line)
        if name and re.fullmatch(pattern, name.group(1)):
            dropped += 1
        else:
            kept.append(line)
    if dropped == 0:
        return text, False
    count = int(section.group(1)) - dropped
    return text[:section.start()] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[section.end(2):], True


def break_no_islands(text):
    return drop_components(text, r"spare_i\d+_\w+")


def break_no_island(text):
    # The third island goes whole
    return drop_components(text, r"spare_i02_\w+")


def break_short_island(text):
    # The third island loses its two flops
    return drop_components(text, r"spare_i02_(sdff|rdff)\d+")


def break_placement(text):
    # A register's placement loses its coordinates
    text, count = re.subn(r"^(\s*- \S+ SDF\w+ \+ PLACED )\( -?\d+ -?\d+ \)", r"\1( )", text, count=1, flags=re.M)
    return text, count == 1


FAULTS = {
    "unapproved": break_unapproved,
    "slvt": break_slvt,
    "ungated": break_ungated,
    "hold": break_hold,
    "chain": break_chain,
    "reset": break_reset,
    "netlist_reset": None,
    "no_islands": break_no_islands,
    "no_island": break_no_island,
    "short_island": break_short_island,
    "placement": break_placement,
}


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist or DEF with one known fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--area", type=float, default=None, help="standard-cell area, for the hold fault")
    parser.add_argument("--signal", default="cfg_ack", help="register of the reset fault")
    arguments = parser.parse_args()

    with open(arguments.source, encoding="latin-1") as handle:
        text = handle.read()
    if arguments.fault == "hold":
        text, done = break_hold(text, arguments.area)
    elif arguments.fault == "reset":
        text, done = break_reset(text, arguments.signal)
    elif arguments.fault == "netlist_reset":
        text, done = break_netlist_reset(text, arguments.signal, arguments.source)
    else:
        text, done = FAULTS[arguments.fault](text)
    if not done:
        print(f"break_netlist: no place for the {arguments.fault} fault in {arguments.source}")
        sys.exit(1)
    with open(arguments.target, "w", encoding="latin-1") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
