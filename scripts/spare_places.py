# ----------------------------------------------------------------------------
# spare_places.py : places file of a level's spare cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Lists every spare cell of a routed DEF with its island and place.")
    parser.add_argument("def_path")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "END COMPONENTS" not in text:
        sys.exit(f"FAIL spare_places: {args.def_path} has no units or components")
    dbu = int(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    rows = []
    for match in re.finditer(r"^\s*- (spare_i(\d+)_\S+) (\S+)([^;]*);", section, re.M):
        name, island, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            sys.exit(f"FAIL spare_places: {name} is not placed")
        rows.append((int(island), name, master, int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)))
    if not rows:
        sys.exit(f"FAIL spare_places: {args.def_path} holds no spare cell")

    with open(args.output, "w") as out:
        out.write(f"# Spare cells of {args.def_path}, written by scripts/spare_places.py\n")
        out.write(f"# {'island':<8} {'instance':<24} {'master':<26} {'x_um':>9} {'y_um':>9} orient\n")
        for island, name, master, x, y, orient in sorted(rows):
            out.write(f"  i{island:02d}      {name:<24} {master:<26} {x:9.3f} {y:9.3f} {orient}\n")
    islands = len({row[0] for row in rows})
    print(f"spare_places: {len(rows)} spare cells in {islands} islands, {args.output}")


if __name__ == "__main__":
    main()
