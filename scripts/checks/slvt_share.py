#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import netlist


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of one level.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    netlist.common_arguments(parser)
    arguments = parser.parse_args()
    label = arguments.label or "slvt_share"

    try:
        kit = netlist.Kit(arguments.cells, arguments.platform, arguments.macro, arguments.cache)
        design = netlist.load_design(arguments.netlist, arguments.top)
    except (netlist.CheckError, OSError) as error:
        netlist.fail_line(label, str(error))

    # Taps, fill and decap carry a Vt suffix but are no logic, so they stay
    # out of the count.
    by_vt = collections.Counter()
    for leaf in design.leaves:
        vt = netlist.vt_of(leaf.master)
        if vt is None or leaf.master in kit.physical:
            continue
        by_vt[vt] += 1

    total = sum(by_vt.values())
    if total == 0:
        netlist.fail_line(label, f"no standard cells under {design.top}")
    share = 100.0 * by_vt["SL"] / total
    detail = ", ".join(f"{name} {by_vt[vt]}" for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")))
    if by_vt["SRAM"]:
        detail += f", SRAM Vt {by_vt['SRAM']}"
    sys.exit(netlist.report(label, share <= arguments.limit,
                            f"{share:.1f} % SLVT of {total} standard cells in {design.top}, limit {arguments.limit:g} %",
                            detail))


if __name__ == "__main__":
    main()
