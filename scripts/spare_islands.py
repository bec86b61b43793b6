# ----------------------------------------------------------------------------
# spare_islands.py : places of the spare-cell islands of a routed level
# ----------------------------------------------------------------------------
#
# Reads the level's routed DEF and the LEF sizes of its cells, and chooses
# the centres of the spare-cell islands (block plan, section 19.2):
#
# 1. A centre may stand only on rows, at least --edge-keepout from the die
#    edge (the level's pin areas), outside every placement blockage grown by
#    --blockage-keepout (SRAM halos and their pin-access strips, the top's
#    partition footprints and kept channels), and outside every macro or
#    partition grown by --macro-keepout. Within --room-window of it, the
#    sites that the start's cells (fill aside) and blockages leave free must
#    hold --room times the island's summed cell width.
# 2. Grid: the die is cut into cells whose half diagonal is --reach, and
#    each cell that holds a register gets an island at its centre, or at the
#    allowed place in the cell nearest its centre. While the islands hold
#    less than --share of the level's standard-cell area, the grid is made
#    finer by a column or a row.
# 3. A register that the grid leaves farther than --reach from every island
#    gets one more island by greedy cover (the place that reaches the most
#    such registers, the first in row-major order on a tie), so the result
#    repeats.
#
# Writes a Tcl file that sets spare_islands to {name x y} in microns, and a
# report. Any input it can't read fails the script.

import argparse
import glob
import math
import re
import sys

import numpy as np


def fail(message):
    print(f"FAIL spare_islands: {message}")
    sys.exit(1)


def read_lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            fail(f"no LEF matches {pattern}")
        for path in paths:
            macro = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die or "END COMPONENTS" not in text:
        fail(f"{path} has no units, die area or components")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + int(count) * int(step) / dbu, int(step) / dbu))
    if not rows:
        fail(f"{path} has no rows")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        cells.append((name, master, x, y, width, height))
    blockages = []
    if "\nBLOCKAGES" in text:
        block = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            blockages.append([int(value) / dbu for value in match.groups()])
    return die, rows, cells, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or glob, for cell and macro sizes")
    parser.add_argument("--island-area", type=float, required=True, help="cell area of one island, um2")
    parser.add_argument("--reach", type=float, required=True, help="planned distance from a register to its island, um")
    parser.add_argument("--share", type=float, required=True, help="least share of the level's cell area in spares")
    parser.add_argument("--edge-keepout", type=float, required=True)
    parser.add_argument("--blockage-keepout", type=float, required=True)
    parser.add_argument("--macro-keepout", type=float, required=True)
    parser.add_argument("--island-width", type=float, required=True, help="summed width of one island's cells, um")
    parser.add_argument("--room", type=float, required=True, help="free sites near a centre, in island widths")
    parser.add_argument("--room-window", type=float, required=True, help="half side of the square counted for room, um")
    parser.add_argument("--step", type=float, default=1.0, help="candidate grid, um")
    parser.add_argument("--prefix", default="spare_i")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, rows, cells, blockages = read_def(args.def_path, sizes)

    physical = ("FILLER", "TAPCELL", "DECAP")
    area = 0.0
    registers = []
    macros = []
    for name, master, x, y, width, height in cells:
        if master.startswith(physical) or name.startswith("spare_"):
            continue
        if "_ASAP7_" not in master:
            macros.append((x, y, x + width, y + height))
            continue
        area += width * height
        if master.startswith(("SDF", "DFF")):
            registers.append((x + width / 2, y + height / 2))
    if not registers:
        fail("the level has no registers")
    points = np.array(registers)

    # Candidates on a grid over the rows, outside the keep-outs
    xs = np.arange(die[0], die[2] + 1e-9, args.step)
    ys = np.arange(die[1], die[3] + 1e-9, args.step)
    grid_x, grid_y = np.meshgrid(xs, ys)
    grid_x, grid_y = grid_x.ravel(), grid_y.ravel()
    allowed = np.zeros(grid_x.shape, bool)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 0.27
    for x0, y0, x1, _ in rows:
        allowed |= (grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y0 + row_height)
    edge = args.edge_keepout
    allowed &= (grid_x >= die[0] + edge) & (grid_x <= die[2] - edge) & (grid_y >= die[1] + edge) & (grid_y <= die[3] - edge)
    for boxes, grow in ((blockages, args.blockage_keepout), (macros, args.macro_keepout)):
        for x0, y0, x1, y1 in boxes:
            allowed &= ~((grid_x > x0 - grow) & (grid_x < x1 + grow) & (grid_y > y0 - grow) & (grid_y < y1 + grow))

    # Room: the sites left free once fill is taken out, within --room-window
    # of a centre, must hold --room times the island's width
    site = rows[0][3]
    origin_x = min(row[0] for row in rows)
    origin_y = min(row[1] for row in rows)
    row_ys = sorted({row[1] for row in rows})
    columns_total = int(round((max(row[2] for row in rows) - origin_x) / site))
    free = np.zeros((len(row_ys), columns_total), bool)
    row_index = {round(y, 4): index for index, y in enumerate(row_ys)}
    for x0, y0, x1, _ in rows:
        free[row_index[round(y0, 4)], int(round((x0 - origin_x) / site)):int(round((x1 - origin_x) / site))] = True

    def take(x0, y0, x1, y1):
        first = max(0, int(math.floor((y0 - origin_y) / row_height + 1e-6)))
        last = min(len(row_ys), int(math.ceil((y1 - origin_y) / row_height - 1e-6)))
        lo = max(0, int(math.floor((x0 - origin_x) / site + 1e-6)))
        hi = min(columns_total, int(math.ceil((x1 - origin_x) / site - 1e-6)))
        if first < last and lo < hi:
            free[first:last, lo:hi] = False

    for name, master, x, y, width, height in cells:
        if master.startswith("FILLER"):
            continue
        take(x, y, x + width, y + height)
    for x0, y0, x1, y1 in blockages:
        take(x0, y0, x1, y1)
    integral = np.zeros((free.shape[0] + 1, free.shape[1] + 1))
    integral[1:, 1:] = free.cumsum(0).cumsum(1)
    island_sites = args.island_width / site
    half_rows = int(round(args.room_window / row_height))
    half_sites = int(round(args.room_window / site))
    row_of = np.clip(np.floor((grid_y - origin_y) / row_height).astype(int), 0, free.shape[0] - 1)
    site_of = np.clip(np.floor((grid_x - origin_x) / site).astype(int), 0, free.shape[1] - 1)
    r0 = np.clip(row_of - half_rows, 0, free.shape[0])
    r1 = np.clip(row_of + half_rows + 1, 0, free.shape[0])
    c0 = np.clip(site_of - half_sites, 0, free.shape[1])
    c1 = np.clip(site_of + half_sites + 1, 0, free.shape[1])
    room = integral[r1, c1] - integral[r0, c1] - integral[r1, c0] + integral[r0, c0]
    allowed &= room >= args.room * island_sites

    candidates = np.stack([grid_x[allowed], grid_y[allowed]], 1)
    if len(candidates) == 0:
        fail("no candidate place is left outside the keep-outs")

    reach2 = args.reach ** 2

    def within(centre, subset):
        return ((subset - centre) ** 2).sum(1) <= reach2

    needed = math.ceil(args.share * area / args.island_area - 1e-9)

    def nearest_candidate(x, y, box):
        inside = candidates[(candidates[:, 0] >= box[0]) & (candidates[:, 0] <= box[2])
                            & (candidates[:, 1] >= box[1]) & (candidates[:, 1] <= box[3])]
        if len(inside) == 0:
            return None
        return inside[int((((inside - (x, y)) ** 2).sum(1)).argmin())]

    # Grid: square cells whose half diagonal is the reach, made finer until
    # the islands hold the share. A cell with registers gets an island at its
    # centre, or at the free place in it nearest the centre.
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.ceil(width / (args.reach * math.sqrt(2)))
    rows_count = math.ceil(height / (args.reach * math.sqrt(2)))
    while True:
        pitch_x, pitch_y = width / columns, height / rows_count
        islands = []
        for row in range(rows_count):
            for column in range(columns):
                box = (die[0] + column * pitch_x, die[1] + row * pitch_y,
                       die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)
                members = ((points[:, 0] >= box[0]) & (points[:, 0] < box[2])
                           & (points[:, 1] >= box[1]) & (points[:, 1] < box[3]))
                if not members.any():
                    continue
                place = nearest_candidate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box)
                if place is not None:
                    islands.append(place)
        if len(islands) >= needed:
            break
        if pitch_x >= pitch_y:
            columns += 1
        else:
            rows_count += 1
    grid_count = len(islands)

    # Registers that the grid leaves beyond reach get islands by greedy cover
    uncovered = np.ones(len(points), bool)
    for island in islands:
        uncovered &= ~within(island, points)
    while uncovered.any():
        left = points[uncovered]
        best, best_count = None, 0
        for start in range(0, len(candidates), 1024):
            chunk = candidates[start:start + 1024]
            counts = (((chunk[:, None, :] - left[None, :, :]) ** 2).sum(2) <= reach2).sum(1)
            index = int(counts.argmax())
            if counts[index] > best_count:
                best, best_count = chunk[index], int(counts[index])
        if best is None:
            far = left[0]
            fail(f"the register at ({far[0]:.2f}, {far[1]:.2f}) um has no candidate place within {args.reach} um")
        islands.append(best)
        uncovered &= ~within(best, points)
    covered_count = len(islands) - grid_count

    placed = np.array(islands)
    distance = np.sqrt(((points[:, None, :] - placed[None, :, :]) ** 2).sum(2)).min(1)
    worst = int(distance.argmax())

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/spare_islands.py from the start layout; not edited by hand.\n")
        out.write(f"# {len(islands)} islands: {grid_count} on a grid of {columns} x {rows_count} cells of "
                  f"{pitch_x:.2f} x {pitch_y:.2f} um, {covered_count} more for registers beyond {args.reach} um\n")
        out.write("set spare_islands {\n")
        for index, (x, y) in enumerate(islands):
            out.write(f"  {{{args.prefix}{index:02d} {x:.3f} {y:.3f}}}\n")
        out.write("}\n")
    lines = [
        f"start layout                 {args.def_path}",
        f"standard-cell area           {area:.1f} um2",
        f"registers                    {len(points)}",
        f"island cell area             {args.island_area:.3f} um2",
        f"planned reach                {args.reach:.1f} um",
        f"grid                         {columns} x {rows_count} cells of {pitch_x:.2f} x {pitch_y:.2f} um",
        f"islands on the grid          {grid_count}",
        f"islands added for reach      {covered_count}",
        f"islands for the share        {needed} ({args.share * 100:.1f} % of the cell area)",
        f"islands                      {len(islands)}",
        f"spare share                  {100 * len(islands) * args.island_area / area:.2f} %",
        f"farthest register (centres)  {distance[worst]:.2f} um at ({points[worst][0]:.2f}, {points[worst][1]:.2f})",
        f"candidate places             {len(candidates)} of {int(allowed.size)}",
    ]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
