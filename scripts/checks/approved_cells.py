#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py : instances outside the approved cell list
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="Counts instances whose cell is not approved.")
    parser.add_argument("netlist", nargs="+")
    netlist.common_arguments(parser)
    arguments = parser.parse_args()
    label = arguments.label or "approved_cells"

    try:
        kit = netlist.Kit(arguments.cells, arguments.platform, arguments.macro, arguments.cache)
        design = netlist.load_design(arguments.netlist, arguments.top)
    except (netlist.CheckError, OSError) as error:
        netlist.fail_line(label, str(error))

    classes = collections.Counter()
    refused = collections.Counter()
    for leaf in design.leaves:
        if leaf.master in kit.approved:
            classes["library"] += 1
        elif leaf.master in kit.physical:
            classes["physical"] += 1
        elif leaf.master in kit.macros:
            classes["macro"] += 1
        elif leaf.master in arguments.partition:
            classes["partition"] += 1
        else:
            refused[leaf.master] += 1

    total = len(design.leaves)
    if total == 0:
        netlist.fail_line(label, f"no instances under {design.top}")

    # Cells that a corner lacks are named, since the pruned copies must agree
    for master in refused:
        missing = [corner for corner, cells in kit.by_corner.items() if master not in cells]
        if len(missing) < len(kit.by_corner):
            print(f"  {master}: missing from the {', '.join(missing)} libraries")
    for master, count in refused.most_common(20):
        print(f"  {count:7d}  {master}")

    count = sum(refused.values())
    breakdown = ", ".join(f"{name} {classes[name]}" for name in ("library", "physical", "macro", "partition"))
    sys.exit(netlist.report(label, count == 0,
                            f"{count} non-approved of {total} instances in {design.top}", breakdown))


if __name__ == "__main__":
    main()
