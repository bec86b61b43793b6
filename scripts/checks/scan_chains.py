#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chain tracing and the shift test's settings
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import netlist


def port_bits(design, name):
    if name not in design.ports:
        raise netlist.CheckError(f"no port {name} on {design.top}")
    direction, bits = design.ports[name]
    return list(reversed(bits))


class Tracer:
    def __init__(self, design, kit):
        self.kit = kit
        self.loads = collections.defaultdict(list)
        self.scan_flops = set()
        self.spare_flops = set()
        for leaf in design.leaves:
            cell = kit.cell(leaf.master)
            if cell is None:
                continue
            if cell.flop and "SI" in cell.pins:
                if netlist.is_spare(leaf.path):
                    self.spare_flops.add(leaf.path)
                else:
                    self.scan_flops.add(leaf.path)
            for pin, net in leaf.pins.items():
                if cell.pins.get(pin.split("[")[0]) == "input":
                    self.loads[net].append((leaf, pin, cell))

    def next_stops(self, net, outputs):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters"""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], inversions))
            for leaf, pin, cell in self.loads[net]:
                kind = cell.kind()
                if pin == "SI" and leaf.path in self.scan_flops:
                    stops.append(("flop", leaf, inversions))
                elif kind in ("buffer", "inverter"):
                    output = leaf.pins.get(cell.outputs()[0])
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
        return stops

    def trace(self, start_net, outputs, limit):
        length = 0
        inversions = 0
        net = start_net
        members = []
        while True:
            stops = self.next_stops(net, outputs)
            if len(stops) != 1:
                where = members[-1].path if members else "the scan input"
                found = ", ".join(kind if kind == "port" else target.path for kind, target, _ in stops[:4])
                return None, f"after {where} ({length} flops) the chain reaches {len(stops)} ends: {found or 'none'}"
            kind, target, step = stops[0]
            inversions += step
            if kind == "port":
                return (target, length, inversions, members), ""
            leaf = target
            cell = self.kit.cell(leaf.master)
            length += 1
            members.append(leaf)
            if length > limit:
                return None, "the chain loops"
            if "QN" in leaf.pins:
                net = leaf.pins["QN"]
                inversions += 1
            elif "Q" in leaf.pins:
                net = leaf.pins["Q"]
            else:
                return None, f"{leaf.path} ({cell.name}) has no connected output"


def main():
    parser = argparse.ArgumentParser(description="Traces each scan chain of a stitched netlist.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", default=None, help="file for the shift test's plusargs")
    netlist.common_arguments(parser)
    arguments = parser.parse_args()
    label = arguments.label or "scan_chains"

    try:
        kit = netlist.Kit(arguments.cells, arguments.platform, arguments.macro, arguments.cache)
        design = netlist.load_design(arguments.netlist, arguments.top)
        inputs = port_bits(design, arguments.scan_in)
        outputs = {net: index for index, net in enumerate(port_bits(design, arguments.scan_out))}
    except (netlist.CheckError, OSError) as error:
        netlist.fail_line(label, str(error))

    unknown = sorted({leaf.master for leaf in design.leaves
                      if kit.cell(leaf.master) is None and leaf.master not in kit.physical})
    if unknown:
        netlist.fail_line(label, f"no Liberty view for {', '.join(unknown[:5])}")

    tracer = Tracer(design, kit)
    faults = []
    chains = []
    on_chain = set()
    for index, net in enumerate(inputs):
        result, fault = tracer.trace(net, outputs, len(tracer.scan_flops) + 1)
        if result is None:
            faults.append(f"chain {index}: {fault}")
            continue
        out_index, length, inversions, members = result
        if out_index != index:
            faults.append(f"chain {index} ends at {arguments.scan_out}[{out_index}]")
        for leaf in members:
            if leaf.path in on_chain:
                faults.append(f"chain {index} shares {leaf.path}")
            on_chain.add(leaf.path)
        chains.append((index, length, inversions % 2))
        print(f"  chain {index}: {length} flops, {inversions} inversions")

    # A spare scan flop joins a chain only by a later metal fix
    if tracer.spare_flops:
        print(f"  {len(tracer.spare_flops)} spare scan flops left out (spare_i*): they take no clock "
              f"and are on no chain")
    off_chain = len(tracer.scan_flops - on_chain)
    if off_chain:
        faults.append(f"{off_chain} scan flops are on no chain")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(inputs)}\n")
            for index, length, parity in chains:
                handle.write(f"+length{index}={length}\n+invert{index}={parity}\n")

    flops = sum(length for _, length, _ in chains)
    figure = f"{len(chains)} of {len(inputs)} chains traced, {flops} scan flops in {design.top}"
    for fault in faults[:10]:
        print(f"  {fault}")
    sys.exit(netlist.report(label, not faults, figure, f"{len(faults)} faults" if faults else ""))


if __name__ == "__main__":
    main()
