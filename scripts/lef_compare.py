# ----------------------------------------------------------------------------
# lef_compare.py : a partition's LEF against its start's
# ----------------------------------------------------------------------------

import argparse
import collections
import sys


def read_lef(path):
    """Size, pins in order with their shapes, and obstruction shapes by layer"""
    size = None
    pins = []
    obstructions = collections.defaultdict(set)
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = [words[1], []]
            pins.append(pin)
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin[0]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            if pin is not None:
                pin[1].append(("LAYER", layer))
        elif words[0] in ("RECT", "POLYGON"):
            shape = tuple(words)
            if pin is not None:
                pin[1].append(shape)
            elif in_obs:
                obstructions[layer].add(shape)
            else:
                sys.exit(f"FAIL lef_compare: {path}:{number}: a shape outside a pin or OBS")
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None or not pins:
        sys.exit(f"FAIL lef_compare: {path} has no size or no pins")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compares size, pins and pin order of two LEFs, and lists obstruction changes.")
    parser.add_argument("start")
    parser.add_argument("new")
    args = parser.parse_args()

    start_size, start_pins, start_obs = read_lef(args.start)
    new_size, new_pins, new_obs = read_lef(args.new)
    faults = []
    if start_size != new_size:
        faults.append(f"size {new_size} against {start_size}")
    if [pin[0] for pin in start_pins] != [pin[0] for pin in new_pins]:
        faults.append("pin names or order differ")
    else:
        for (name, start_shapes), (_, new_shapes) in zip(start_pins, new_pins):
            if start_shapes != new_shapes:
                faults.append(f"pin {name} has other shapes")

    for layer in sorted(set(start_obs) | set(new_obs)):
        removed = len(start_obs[layer] - new_obs[layer])
        added = len(new_obs[layer] - start_obs[layer])
        if removed or added:
            print(f"obstructions on {layer}: {added} shapes added, {removed} removed")

    if faults:
        for fault in faults:
            print(f"FAIL lef_compare {args.new}: {fault}")
        sys.exit(1)
    print(f"PASS lef_compare {args.new}: size {new_size[0]} x {new_size[1]} um and {len(new_pins)} pins "
          f"in the order and shapes of {args.start}")


if __name__ == "__main__":
    main()
