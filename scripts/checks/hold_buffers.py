#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py : area of hold repair buffers
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers over the standard-cell area of one level.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=10.0, help="share in percent that must not be reached")
    # The router's hold repair names each buffer that it inserts holdN
    parser.add_argument("--pattern", default=r"hold\d+", help="instance name of a hold buffer (regular expression)")
    netlist.common_arguments(parser)
    arguments = parser.parse_args()
    label = arguments.label or "hold_buffers"

    try:
        kit = netlist.Kit(arguments.cells, arguments.platform, arguments.macro, arguments.cache)
        design = netlist.load_design(arguments.netlist, arguments.top)
        pattern = re.compile(arguments.pattern)
    except (netlist.CheckError, OSError, re.error) as error:
        netlist.fail_line(label, str(error))

    total_area = 0.0
    hold_area = 0.0
    hold_count = 0
    other_named = 0
    missing = set()
    for leaf in design.leaves:
        if leaf.master in kit.physical or leaf.master in kit.macros or leaf.master in arguments.partition:
            continue
        cell = kit.cells.get(leaf.master)
        if cell is None:
            missing.add(leaf.master)
            continue
        total_area += cell.area
        if pattern.fullmatch(netlist.leaf_name(leaf.path)):
            if cell.kind() == "buffer" or leaf.master.startswith("HB"):
                hold_area += cell.area
                hold_count += 1
            else:
                other_named += 1

    if missing:
        netlist.fail_line(label, f"no area for {', '.join(sorted(missing)[:5])}")
    if total_area == 0.0:
        netlist.fail_line(label, f"no standard cells under {design.top}")
    if other_named:
        netlist.fail_line(label, f"{other_named} instances named like hold buffers are not buffers")

    share = 100.0 * hold_area / total_area
    sys.exit(netlist.report(label, share < arguments.limit,
                            f"{share:.2f} % of standard-cell area in {hold_count} hold buffers in {design.top}, "
                            f"limit {arguments.limit:g} %",
                            f"{hold_area:.1f} of {total_area:.1f} um2, instances named {arguments.pattern}"))


if __name__ == "__main__":
    main()
