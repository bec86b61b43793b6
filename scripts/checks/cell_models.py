#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : simulation models of every Vt flavour
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import netlist

# The kit ships Verilog for RVT only. The LVT and SLVT cells share the logic,
# so each module is written once per flavour under its own name. The
# physical cells get empty modules from the LEF names.

FLAVOURS = ("R", "L", "SL")


def split_units(text):
    """Primitive and module texts, in order"""
    units = []
    pattern = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end(primitive|module)\b", re.S | re.M)
    for match in pattern.finditer(text):
        units.append((match.group(1), match.group(2), match.group(0)))
    return units


def main():
    parser = argparse.ArgumentParser(description="Writes cell models for every Vt flavour.")
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        print(f"FAIL cell_models: {len(sources)} RVT model files under {arguments.platform}/verilog/stdcell")
        sys.exit(1)

    primitives = {}
    modules = {}
    for path in sources:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        for kind, name, body in split_units(text):
            if kind == "primitive":
                primitives.setdefault(name, body)
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name[:-len("_R")], body)

    try:
        _, lefs = netlist.kit_paths_lef(arguments.platform)
        classes = netlist.read_lef_classes(lefs)
    except netlist.CheckError as error:
        print(f"FAIL cell_models: {error}")
        sys.exit(1)

    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives.values())
    written = 0
    for base, body in sorted(modules.items()):
        for flavour in FLAVOURS:
            lines.append(re.sub(rf"\b{base}_R\b", f"{base}_{flavour}", body, count=1))
            written += 1
    for name, lef_class in sorted(classes.items()):
        if lef_class.startswith(netlist.PHYSICAL_CLASSES) and name[:name.rfind("_")] not in modules:
            lines.append(f"module {name};\nendmodule")
            written += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"cell_models: {written} modules and {len(primitives)} primitives in {arguments.output}")


if __name__ == "__main__":
    main()
