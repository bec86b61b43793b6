#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gating.py : share of flops behind a clock gate
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import netlist


def trace_clock(net, drivers, cell_of, ports):
    """What drives a clock pin, through buffers and inverters"""
    for _ in range(256):
        if net.startswith("1'b"):
            return "constant", net
        if net not in drivers:
            if net in ports:
                return "port", net
            return "undriven", net
        leaf, pin = drivers[net]
        cell = cell_of(leaf.master)
        kind = cell.kind()
        if kind == "clock_gate" and pin == cell.gate_output:
            return "gate", leaf.path
        if kind in ("buffer", "inverter"):
            net = leaf.pins.get(cell.inputs()[0])
            if net is None:
                return "undriven", leaf.path
            continue
        return kind, leaf.path
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock pin is reached through a clock gate.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=92.0, help="least share in percent")
    parser.add_argument("--list", default=None, help="file for the ungated flops")
    netlist.common_arguments(parser)
    arguments = parser.parse_args()
    label = arguments.label or "clock_gating"

    try:
        kit = netlist.Kit(arguments.cells, arguments.platform, arguments.macro, arguments.cache)
        design = netlist.load_design(arguments.netlist, arguments.top)
    except (netlist.CheckError, OSError) as error:
        netlist.fail_line(label, str(error))

    unknown = sorted({leaf.master for leaf in design.leaves
                      if kit.cell(leaf.master) is None and leaf.master not in kit.physical
                      and leaf.master not in arguments.partition})
    drivers = design.drivers(kit.cell)
    port_nets = set()
    for direction, bits in design.ports.values():
        if direction == "input":
            port_nets.update(bits)

    sources = collections.Counter()
    ungated = []
    flops = 0
    spares = 0
    for leaf in design.leaves:
        cell = kit.cell(leaf.master)
        if cell is None or not cell.flop or leaf.master in kit.macros:
            continue
        if netlist.is_spare(leaf.path):
            spares += 1
            continue
        flops += 1
        clock_pins = sorted(cell.clock_pins)
        if len(clock_pins) != 1 or clock_pins[0] not in leaf.pins:
            sources["no clock pin"] += 1
            ungated.append((leaf.path, "no clock pin"))
            continue
        kind, where = trace_clock(leaf.pins[clock_pins[0]], drivers, kit.cell, port_nets)
        sources[kind] += 1
        if kind != "gate":
            ungated.append((leaf.path, f"{kind} {where}"))

    if unknown:
        # A cell without a view could be a gate or a buffer on the way
        netlist.fail_line(label, f"no Liberty view for {', '.join(unknown[:5])}")
    if flops == 0:
        netlist.fail_line(label, f"no flops under {design.top}")

    # Spare flops have their clock tied low until a metal fix joins it to a
    # leaf of the tree, so the share is that of the function's flops.
    if spares:
        print(f"  {spares} spare flops left out (spare_i*): their clock is tied low, they take no clock")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for path, reason in ungated:
                handle.write(f"{path}\t{reason}\n")
    share = 100.0 * sources["gate"] / flops
    detail = ", ".join(f"{kind} {count}" for kind, count in sources.most_common())
    sys.exit(netlist.report(label, share >= arguments.limit,
                            f"{share:.1f} % of {flops} flops behind a clock gate in {design.top}, "
                            f"limit {arguments.limit:g} %", f"clock from: {detail}"))


if __name__ == "__main__":
    main()
