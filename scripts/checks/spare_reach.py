#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py : distance from each register to its nearest spare island
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import re
import sys

ISLAND_NAME = re.compile(r"spare_i(\d+)_\w+")
REGISTER_MASTER = re.compile(r"(SDF|DFF)\w*")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
ROTATED = ("E", "W", "FE", "FW")


class ReachError(Exception):
    pass


def read_lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise ReachError(f"no LEF matches {pattern}")
        for path in paths:
            macro = None
            with open(path, encoding="latin-1") as handle:
                for number, line in enumerate(handle, 1):
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro = words[1]
                    elif words[:1] == ["SIZE"] and macro is not None:
                        try:
                            sizes[macro] = (float(words[1]), float(words[3]))
                        except (IndexError, ValueError):
                            raise ReachError(f"{path}:{number}: cannot read the size of {macro}")
    if not sizes:
        raise ReachError(f"no macro sizes in {' '.join(patterns)}")
    return sizes


def read_components(path):
    """Units, and name, master, placement text and line of every component"""
    units = None
    declared = None
    components = []
    statement = ""
    start = 0
    inside = False
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(words[3])
                    except (IndexError, ValueError):
                        raise ReachError(f"{path}:{number}: cannot read the units")
                elif words[:1] == ["COMPONENTS"]:
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        raise ReachError(f"{path}:{number}: cannot read the component count")
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement.strip():
                    raise ReachError(f"{path}:{start}: component without its closing ';'")
                break
            if not statement.strip():
                start = number
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                raise ReachError(f"{path}:{start}: cannot read the component '{statement.strip()[:80]}'")
            components.append((match.group(1).replace("\\", ""), match.group(2), match.group(3), start))
            statement = ""
        else:
            raise ReachError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise ReachError(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != declared:
        raise ReachError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, components


def box(component, units, sizes, path):
    """Lower-left and upper-right corners of a placed component, um"""
    name, master, rest, line = component
    place = PLACEMENT.search(rest)
    if not place:
        raise ReachError(f"{path}:{line}: no placement of {name}")
    if master not in sizes:
        raise ReachError(f"{path}:{line}: no LEF size for {master} ({name})")
    width, height = sizes[master]
    if place.group(4) in ROTATED:
        width, height = height, width
    x = int(place.group(2)) / units
    y = int(place.group(3)) / units
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Distance from every register of a level to its nearest "
                                                 "island of spare cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, for sizes")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um")
    parser.add_argument("--island-cells", type=int, default=16, help="cells of one island")
    parser.add_argument("--islands", type=int, default=None, help="islands the level must hold")
    parser.add_argument("--list", default=None, help="file for every register's distance")
    parser.add_argument("--label", default="spare_reach")
    arguments = parser.parse_args()
    label = arguments.label

    try:
        sizes = read_lef_sizes(arguments.lef)
        units, components = read_components(arguments.def_path)
        islands = {}
        registers = []
        for component in components:
            name, master = component[0], component[1]
            island = ISLAND_NAME.fullmatch(name)
            if island:
                islands.setdefault(int(island.group(1)), []).append(box(component, units, sizes, arguments.def_path))
            elif REGISTER_MASTER.fullmatch(master):
                left, bottom, right, top = box(component, units, sizes, arguments.def_path)
                registers.append((name, (left + right) / 2, (bottom + top) / 2))
    except (ReachError, OSError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)

    faults = []
    if not islands:
        faults.append("no spare island (spare_iNN_*) in the DEF")
    if not registers:
        faults.append("no register (SDF*, DFF*) in the DEF")
    if arguments.islands is not None and islands and len(islands) != arguments.islands:
        faults.append(f"{len(islands)} islands, {arguments.islands} expected")

    # Island centres, the middle of the box around the island's cells
    centres = {}
    print(f"  {len(islands)} islands")
    for number in sorted(islands):
        cells = islands[number]
        left = min(cell[0] for cell in cells)
        bottom = min(cell[1] for cell in cells)
        right = max(cell[2] for cell in cells)
        top = max(cell[3] for cell in cells)
        centres[number] = ((left + right) / 2, (bottom + top) / 2)
        print(f"  island i{number:02d}: {len(cells)} cells, centre ({centres[number][0]:.2f}, "
              f"{centres[number][1]:.2f}), spread {right - left:.2f} x {top - bottom:.2f} um")
        if len(cells) != arguments.island_cells:
            faults.append(f"island i{number:02d} holds {len(cells)} cells, {arguments.island_cells} expected")

    distances = []
    for name, x, y in registers:
        if not centres:
            break
        nearest = min(centres, key=lambda number: math.hypot(x - centres[number][0], y - centres[number][1]))
        distance = math.hypot(x - centres[nearest][0], y - centres[nearest][1])
        distances.append((distance, name, x, y, nearest))

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for distance, name, x, y, nearest in distances:
                handle.write(f"{name}\t{x:.3f}\t{y:.3f}\ti{nearest:02d}\t{distance:.3f}\n")

    if not distances:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL {label}: {'; '.join(faults)}")
        sys.exit(1)

    distances.sort(reverse=True)
    for distance, name, x, y, nearest in distances[:5]:
        print(f"  {distance:6.2f} um  {name} at ({x:.2f}, {y:.2f}) to island i{nearest:02d}")
    beyond = sum(1 for entry in distances if entry[0] > arguments.reach)
    farthest, name, x, y, nearest = distances[0]
    if beyond:
        faults.append(f"{beyond} registers beyond {arguments.reach:g} um")
    for fault in faults:
        print(f"  {fault}")

    figure = (f"farthest register {farthest:.2f} um from island i{nearest:02d} ({name} at ({x:.2f}, {y:.2f})), "
              f"limit {arguments.reach:g} um, {len(registers)} registers, {len(islands)} islands")
    if faults:
        figure += f"; {'; '.join(faults)}"
    print(f"{'FAIL' if faults else 'PASS'} {label}: {figure}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
