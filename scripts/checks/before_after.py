#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# before_after.py : check figures of a spares level beside its start
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import summary


class Missing(Exception):
    pass


class Figure:
    def __init__(self, value, decimals=0, unit="", verdict=None, text=None):
        self.value = value
        self.decimals = decimals
        self.unit = unit
        self.verdict = verdict
        self.text = text

    def show(self):
        shown = self.text if self.text is not None else f"{self.value:.{self.decimals}f}"
        if self.unit:
            shown += f" {self.unit}"
        if self.verdict == "FAIL":
            shown += " (FAIL)"
        return shown


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def find(path, pattern, what):
    """First match of a pattern among the lines of a file"""
    expression = re.compile(pattern)
    for line in read_lines(path):
        match = expression.match(line)
        if match:
            return match
    raise Missing(f"no {what} in {path}")


def read_result(path):
    try:
        return summary.read_result(path)
    except ValueError as error:
        raise Missing(str(error))


def worst(verdicts):
    return "FAIL" if "FAIL" in verdicts else "PASS"


# ============================================================================
# Figures of each check
# ============================================================================

def approved_cells(level, folders):
    match = find(f"{folders.logs}/checks-cells-{level}.log",
                 rf"(PASS|FAIL) approved_cells_{level}: (\d+) non-approved of (\d+) instances", "approved-cell line")
    return [("approved cells: non-approved", Figure(int(match.group(2)), verdict=match.group(1))),
            ("approved cells: instances", Figure(int(match.group(3))))]


def slvt_share(level, folders):
    match = find(f"{folders.logs}/checks-slvt-{level}.log",
                 rf"(PASS|FAIL) slvt_share_{level}: ([\d.]+) % SLVT of (\d+)", "SLVT line")
    return [("SLVT share", Figure(float(match.group(2)), 1, "%", match.group(1)))]


def clock_gating(level, folders):
    log = f"{folders.logs}/checks-gating-{level}.log"
    match = find(log, rf"(PASS|FAIL) clock_gating_{level}: ([\d.]+) % of (\d+) flops", "gating line")
    spares = 0
    for line in read_lines(log):
        left_out = re.match(r"\s+(\d+) spare flops left out", line)
        if left_out:
            spares = int(left_out.group(1))
    return [("flops behind a clock gate", Figure(float(match.group(2)), 1, "%", match.group(1))),
            ("flops counted for gating", Figure(int(match.group(3)))),
            ("spare flops left out", Figure(spares))]


def hold_buffers(level, folders):
    match = find(f"{folders.logs}/checks-hold-{level}.log",
                 rf"(PASS|FAIL) hold_buffers_{level}: ([\d.]+) % of standard-cell area in (\d+) hold", "hold line")
    return [("hold buffer area", Figure(float(match.group(2)), 2, "%", match.group(1)))]


def scan(level, folders):
    folder = f"{folders.results}/{level}/scan"
    lengths = []
    chains = None
    for line in read_lines(f"{folder}/chains.args"):
        if line.startswith("+chains="):
            chains = int(line.split("=")[1])
        elif line.startswith("+length"):
            lengths.append(int(line.split("=")[1]))
    if chains is None or len(lengths) != chains:
        raise Missing(f"no complete chain list in {folder}/chains.args")
    shift = find(f"{folder}/sim.log", r"SCAN_SHIFT (PASS|FAIL)", "SCAN_SHIFT line")
    status = read_lines(f"{folder}/status")
    verdict = "PASS" if shift.group(1) == "PASS" and status == ["0"] else "FAIL"
    return [("scan flops on chains", Figure(sum(lengths), verdict=verdict)),
            ("scan chains", Figure(chains))]


def utilization(level, folders):
    log = f"{folders.results}/{level}/utilization.log"
    match = find(log, rf"(PASS|FAIL) utilization_{level}: ([\d.]+) % of the placeable area", "utilization line")
    area, cells, placeable, standard = 0.0, 0, 0.0, 0.0
    for line in read_lines(log):
        spares = re.match(rf"spares utilization_{level}: ([\d.]+) um2 in (\d+) cells, ([\d.]+) % of the placeable "
                          r"area, ([\d.]+) % of the standard-cell area", line)
        if spares:
            area, placeable, standard = float(spares.group(1)), float(spares.group(3)), float(spares.group(4))
            cells = int(spares.group(2))
    if folders.spares == level and cells == 0:
        raise Missing(f"no spares line in {log}")
    return [("utilization, spares left out", Figure(float(match.group(2)), 2, "%", match.group(1))),
            ("spare cells", Figure(cells)),
            ("spare area", Figure(area, 1, "um2")),
            ("spares of the placeable area", Figure(placeable, 2, "%")),
            ("spares of the standard-cell area", Figure(standard, 2, "%"))]


def sessions(folder, level, names):
    results = []
    for name in names:
        results.append(read_result(f"{folder}/{level}_{name}.txt"))
    return results


def flat_timing(level, folders):
    results = sessions(f"{folders.results}/{level}/flat_timing", level,
                       ["func_SS", "func_FF", "shift_SS", "shift_FF"])
    for values in results:
        if "setup_ps" not in values:
            raise Missing(f"a flat timing session of {level} ended before its figures")
    verdict = worst([values["verdict"] for values in results])
    return [("worst setup", Figure(min(float(values["setup_ps"]) for values in results), 1, "ps", verdict)),
            ("worst hold", Figure(min(float(values["hold_ps"]) for values in results), 1, "ps", verdict))]


def clock_tree(level, folders):
    values = read_result(f"{folders.results}/{level}/clock_tree/{level}_func_SS.txt")
    if "insertion_ps" not in values:
        raise Missing(f"the clock tree session of {level} ended before its figures")
    return [("insertion delay", Figure(float(values["insertion_ps"]), 1, "ps", values["verdict"])),
            ("skew", Figure(float(values["skew_ps"]), 1, "ps", values["verdict"]))]


def clock_slew(level, folders):
    results = sessions(f"{folders.results}/{level}/clock_slew", level,
                       [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")])
    for values in results:
        if "pins" not in values:
            raise Missing(f"a clock slew session of {level} ended before its figures")
    verdict = worst([values["verdict"] for values in results])
    limited = [float(values["worst_slew_ps"]) for values in results if int(values["pins"]) > 0]
    slew = Figure(max(limited), 1, "ps", verdict) if limited else Figure(None, text="no limit", verdict=verdict)
    return [("worst clock pin slew", slew),
            ("clock pin slews over the limit", Figure(sum(int(values["over"]) for values in results))),
            ("clock pin slews checked", Figure(sum(int(values["pins"]) for values in results)))]


def power(level, folders):
    idle = read_result(f"{folders.results}/{level}/power/idle.txt")
    load = read_result(f"{folders.results}/{level}/power/workload.txt")
    if "standard_mw" not in idle or "standard_mw" not in load:
        raise Missing(f"a power session of {level} ended before its figures")
    idle_mw = float(idle["standard_mw"])
    load_mw = float(load["standard_mw"])
    return [("idle power", Figure(idle_mw, 4, "mW", idle["verdict"])),
            ("full-load power", Figure(load_mw, 4, "mW", load["verdict"])),
            ("idle share of full load", Figure(100.0 * idle_mw / load_mw, 1, "%"))]


def reset(level, folders):
    rows = []
    for kind in ("rtl", "netlist"):
        folder = f"{folders.results}/{level}/reset/{kind}"
        match = find(f"{folder}/sim.log", r"RESET_CHECK (PASS|FAIL)\s*(.*)", "RESET_CHECK line")
        verdict = "PASS" if match.group(1) == "PASS" and read_lines(f"{folder}/status") == ["0"] else "FAIL"
        rows.append((f"reset check, {'RTL' if kind == 'rtl' else 'netlist'}",
                     Figure(None, text=match.group(1), verdict=verdict)))
    return rows


def spare_reach(level, folders):
    if level != folders.spares:
        return [("farthest register from an island", None)]
    match = find(f"{folders.logs}/checks-reach-{level}.log",
                 rf"(PASS|FAIL) spare_reach_{level}: farthest register ([\d.]+) um .* (\d+) islands", "reach line")
    return [("farthest register from an island", Figure(float(match.group(2)), 2, "um", match.group(1)))]


PARTITION_CHECKS = [approved_cells, slvt_share, clock_gating, hold_buffers, scan, utilization, spare_reach]
TOP_CHECKS = PARTITION_CHECKS[:-1] + [flat_timing, clock_tree, clock_slew, power, reset, spare_reach]


# ============================================================================
# Table
# ============================================================================

def change(start, spares):
    if start is None:
        return "new"
    if start.value is None or spares.value is None:
        return "same" if start.show() == spares.show() else "differs"
    difference = spares.value - start.value
    if round(difference, start.decimals) == 0:
        return "0"
    shown = f"{difference:+.{start.decimals}f}"
    return f"{shown} {start.unit}".strip()


def main():
    parser = argparse.ArgumentParser(description="Puts each check's main figures of a spares level beside "
                                                 "those of the level it starts from.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--results", default="build/checks", help="folder of the checks' results")
    parser.add_argument("--logs", default="build/checks/logs", help="folder of the checks' logs")
    parser.add_argument("--top", action="store_true", help="the levels are tops")
    parser.add_argument("--output", default=None, help="file for the table")
    arguments = parser.parse_args()
    label = f"before_after_{arguments.spares}"

    rows = []
    missing = []
    for check in TOP_CHECKS if arguments.top else PARTITION_CHECKS:
        figures = {}
        for level in (arguments.start, arguments.spares):
            try:
                figures[level] = check(level, arguments)
            except (Missing, ValueError, KeyError) as error:
                missing.append(f"{check.__name__} of {level}: {error}")
                figures[level] = None
        known = figures[arguments.start] or figures[arguments.spares]
        if known is None:
            rows.append((check.__name__.replace("_", " "), "missing", "missing", ""))
            continue
        if figures[arguments.start] is None or figures[arguments.spares] is None:
            for name, figure in known:
                shown = figure.show() if figure else "-"
                start = shown if figures[arguments.start] else "missing"
                spares = shown if figures[arguments.spares] else "missing"
                rows.append((name, start, spares, ""))
            continue
        for (name, start), (_, spares) in zip(figures[arguments.start], figures[arguments.spares]):
            rows.append((name, start.show() if start else "-", spares.show(), change(start, spares)))

    heading = ("Check", arguments.start, arguments.spares, "Change")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    table = "\n".join(lines)
    print(table)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(table + "\n")

    for entry in missing:
        print(f"  missing: {entry}")
    if missing:
        print(f"FAIL {label}: {len(missing)} figures missing beside {arguments.start}")
        sys.exit(1)
    print(f"PASS {label}: {len(rows)} figures beside {arguments.start}")


if __name__ == "__main__":
    main()
