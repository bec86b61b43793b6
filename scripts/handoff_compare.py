#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_compare.py : wrapper, faulty view and verdict of the comparison
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys


class CompareError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    with open(path, encoding="latin-1") as handle:
        return handle.read()


# ============================================================================
# Pins of the views
# ============================================================================

def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            pins[pin] = None
        elif pin and words[0] == "DIRECTION" and len(words) > 1:
            pins[pin] = words[1].lower()
        elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
            del pins[pin]
            pin = None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[:2] == ["END", top]:
            macro = None
    if not pins:
        raise CompareError(f"{path} has no pins of macro {top}")
    missing = sorted(name for name, direction in pins.items() if direction is None)
    if missing:
        raise CompareError(f"{path}: pin {missing[0]} has no direction")
    return pins


def liberty_pins(path, top):
    pins = {}
    in_cell = False
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for line in read_text(path).splitlines():
        match = cell_pattern.match(line)
        if match:
            in_cell = match.group(1) == top
            pin = None
            continue
        if not in_cell:
            continue
        match = pin_pattern.match(line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            if pin:
                pins[pin] = None
            continue
        match = re.match(r"^\s*direction\s*:\s*(\w+)", line)
        if match and pin and pins[pin] is None:
            pins[pin] = match.group(1)
    if not pins:
        raise CompareError(f"{path} has no pins of cell {top}")
    return pins


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def wrapper(arguments):
    pins = lef_pins(arguments.lef, arguments.top)
    for library in arguments.liberty:
        timed = liberty_pins(library, arguments.top)
        only_lef = sorted(set(pins) - set(timed))
        only_liberty = sorted(set(timed) - set(pins))
        if only_lef or only_liberty:
            first = (only_lef or only_liberty)[0]
            raise CompareError(f"{library} and {arguments.lef} disagree on pin {first} "
                               f"({len(only_lef)} in the LEF alone, {len(only_liberty)} in the Liberty alone)")
        for name, direction in pins.items():
            if timed[name] != direction:
                raise CompareError(f"{name} is {direction} in the LEF and {timed[name]} in {library}")

    # Bit pins become one vector port each
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            raise CompareError(f"bits of {base} differ in direction")
        if bit is not None:
            entry["bits"].add(bit)
        elif entry["bits"]:
            raise CompareError(f"{base} is both a bit and a vector")

    declarations = []
    connections = []
    for base in sorted(ports):
        entry = ports[base]
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        declarations.append(f"  {entry['direction']}{width} {verilog_name(base)}")
        connections.append(f"    .{verilog_name(base)}({verilog_name(base)})")

    lines = [f"module {arguments.module} ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append(f"  {arguments.top} u_{arguments.top} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper {arguments.module}: {len(pins)} pins in {len(ports)} ports of {arguments.top}")


# ============================================================================
# Faulty view
# ============================================================================

def shift(arguments):
    lines = read_text(arguments.liberty).splitlines(keepends=True)
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{')
    start = next((index for index, line in enumerate(lines) if pin_line.match(line)), None)
    if start is None:
        raise CompareError(f"{arguments.liberty} has no pin {arguments.pin}")

    def moved(match):
        numbers = [f"{float(number) + arguments.delta:g}" for number in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'

    # Every delay and constraint table of the pin moves by the same amount,
    # its transition tables stay
    depth = 0
    shifted = 0
    table = None
    in_values = False
    for index in range(start, len(lines)):
        line = lines[index]
        match = re.match(r"^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
        if match:
            table = match.group(1)
        moving = table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
        if in_values or (moving and re.match(r"^\s*values\s*\(", line)):
            lines[index] = re.sub(r'"([^"]*)"', moved, line)
            in_values = not line.rstrip().endswith(");")
            shifted += 1
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break
    if shifted == 0:
        raise CompareError(f"pin {arguments.pin} has no timing table")
    with open(arguments.output, "w", encoding="latin-1") as handle:
        handle.writelines(lines)
    print(f"shift: {shifted} table lines of {arguments.pin} moved by {arguments.delta:+g} ps in {arguments.output}")


# ============================================================================
# Verdict
# ============================================================================

def read_session(path):
    """Worst slack of each port by clock pair and check, from one timer session"""
    if not os.path.isfile(path):
        raise CompareError(f"no result {path}")
    header = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 3 and words[2] in ("input", "output", "inout"):
                ports[words[1]] = {"direction": words[2], "slack": {}}
            elif words[0] == "path" and len(words) == 6 and words[4] in ("setup", "hold"):
                name, launch, capture, check, value = words[1:]
                if name not in ports:
                    raise CompareError(f"{path} line {number}: path of {name} ahead of its port line")
                try:
                    slack = float(value)
                except ValueError:
                    raise CompareError(f"{path} line {number}: slack '{value}' is not a number")
                if not math.isfinite(slack):
                    raise CompareError(f"{path} line {number}: slack '{value}' is not finite")
                ports[name]["slack"][(check, launch, capture)] = slack
            elif words[0] in ("verdict", "side", "corner", "note", "ports", "paths", "top") and len(words) > 1:
                header[words[0]] = " ".join(words[1:])
            else:
                raise CompareError(f"{path} line {number} is not understood: {line.strip()[:60]}")
    if header.get("verdict") != "DONE":
        raise CompareError(f"{path}: the session did not finish ({header.get('note', 'no verdict')})")
    counted = sum(len(port["slack"]) for port in ports.values())
    if header.get("ports") != str(len(ports)) or header.get("paths") != str(counted):
        raise CompareError(f"{path}: {len(ports)} ports and {counted} paths read, "
                           f"the session counted {header.get('ports')} and {header.get('paths')}")
    return header, ports


def interface_of(name, interfaces):
    for label, patterns in interfaces:
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns):
            return label
    return "other"


def compare_check(check, view_path, flat_path, tolerance, interfaces, problems):
    """One row a port and clock pair"""
    view_header, view = read_session(view_path)
    flat_header, flat = read_session(flat_path)
    for header, side, path in ((view_header, "view", view_path), (flat_header, "flat", flat_path)):
        if header.get("side") != side:
            raise CompareError(f"{path} is not a {side} session")
    if view_header.get("corner") != flat_header.get("corner"):
        raise CompareError(f"{view_path} and {flat_path} are of different corners")

    only_view = sorted(set(view) - set(flat))
    only_flat = sorted(set(flat) - set(view))
    if only_view or only_flat:
        first = (only_view or only_flat)[0]
        raise CompareError(f"port {first} is not found on both sides "
                           f"({len(only_view)} in the view alone, {len(only_flat)} flat alone)")

    rows = []
    for name in sorted(view):
        direction = view[name]["direction"]
        if direction != flat[name]["direction"]:
            problems.append(f"{name} is {direction} in the view, {flat[name]['direction']} flat")
        keys = sorted(key for key in set(view[name]["slack"]) | set(flat[name]["slack"]) if key[0] == check)
        if not keys:
            rows.append({"port": name, "direction": direction, "interface": interface_of(name, interfaces),
                         "launch": None, "capture": None, "view": None, "flat": None, "difference": None})
        for key in keys:
            _, launch, capture = key
            view_slack = view[name]["slack"].get(key)
            flat_slack = flat[name]["slack"].get(key)
            difference = None
            if view_slack is None or flat_slack is None:
                problems.append(f"{check} from {launch} to {capture} at {name} is timed on one side only "
                                f"(view {slack_text(view_slack)}, flat {slack_text(flat_slack)})")
            else:
                # A crossing bound (set_max_delay -ignore_clock_latency) leaves
                # out the capture clock's latency, which a Liberty arc taken
                # from the clock pin always holds. The view then reads the
                # crossing optimistic by that latency, so crossings are
                # reported and not judged.
                difference = view_slack - flat_slack
                if launch == capture and abs(difference) > tolerance:
                    problems.append(f"{check} at {name}: view {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                                    f"difference {difference:+.1f} ps over {tolerance:g} ps")
            rows.append({"port": name, "direction": direction, "interface": interface_of(name, interfaces),
                         "launch": launch, "capture": capture,
                         "view": view_slack, "flat": flat_slack, "difference": difference})

    for label, patterns in interfaces:
        if not any(row["interface"] == label for row in rows):
            problems.append(f"no port of {label} ({' '.join(patterns)}) is found")
    return view_header.get("corner"), rows


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def table_row(row):
    pair = "-" if row["launch"] is None else f"{row['launch']}>{row['capture']}"
    difference = "" if row["difference"] is None else f"{row['difference']:+.1f}"
    return (f"{row['port']:<22} {pair:<18} {slack_text(row['view']):>9} {slack_text(row['flat']):>9} "
            f"{difference:>7}")


def verdict(arguments):
    interfaces = []
    for entry in arguments.interface:
        label, _, patterns = entry.partition("=")
        if not patterns:
            raise CompareError(f"interface '{entry}' is not LABEL=PATTERN")
        interfaces.append((label, patterns.split(",")))

    problems = []
    checks = []
    for check, paths, tolerance in (("setup", arguments.setup, arguments.setup_tolerance),
                                    ("hold", arguments.hold, arguments.hold_tolerance)):
        corner, rows = compare_check(check, paths[0], paths[1], tolerance, interfaces, problems)
        checks.append((check, corner, tolerance, rows))

    heading = f"{'port':<22} {'clocks':<18} {'view ps':>9} {'flat ps':>9} {'diff ps':>7}"
    lines = []
    largest = {}
    for check, corner, tolerance, rows in checks:
        judged = [row for row in rows if row["difference"] is not None and row["launch"] == row["capture"]]
        crossing = [row for row in rows if row["launch"] is not None and row["launch"] != row["capture"]]
        largest[check] = max((abs(row["difference"]) for row in judged), default=0.0)
        lines.append(f"{check} at {corner}: {len(judged)} port and clock pairs judged against "
                     f"{tolerance:g} ps, {len(crossing)} crossings reported")
        lines.append("")

        # Worst port of each interface and direction, by flat slack
        lines.append(heading)
        for label, _ in interfaces:
            for direction in ("input", "output"):
                group = [row for row in judged if row["interface"] == label and row["direction"] == direction]
                if group:
                    lines.append(table_row(min(group, key=lambda row: row["flat"])))
        lines.append("")

        if crossing:
            lines.append("crossings, not judged")
            lines.append(heading)
            lines.extend(table_row(row) for row in crossing)
            lines.append("")

        lines.append(f"{'interface':<16} {'ports':>6} {'judged':>7} {'min diff':>9} {'max diff':>9}  worst at")
        for label in [label for label, _ in interfaces] + ["other"]:
            group = [row for row in rows if row["interface"] == label]
            if not group:
                continue
            ports = len({row["port"] for row in group})
            timed = [row for row in judged if row["interface"] == label]
            if timed:
                worst = max(timed, key=lambda row: abs(row["difference"]))
                low = min(row["difference"] for row in timed)
                high = max(row["difference"] for row in timed)
                lines.append(f"{label:<16} {ports:>6} {len(timed):>7} {low:>+9.1f} {high:>+9.1f}  {worst['port']}")
            else:
                lines.append(f"{label:<16} {ports:>6} {0:>7}")
        lines.append("")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines))
        for check, corner, tolerance, rows in checks:
            handle.write(f"\nevery port, {check} at {corner}\n{heading}\n")
            handle.writelines(table_row(row) + "\n" for row in rows)
    print("\n".join(lines))

    for problem in problems[:arguments.show]:
        print(f"  {problem}")
    if len(problems) > arguments.show:
        print(f"  ... and {len(problems) - arguments.show} more")
    summary = ", ".join(f"{check} {corner} within {largest[check]:.1f} ps"
                        for check, corner, _, _ in checks)
    if problems:
        print(f"FAIL {arguments.label}: {len(problems)} problem{'' if len(problems) == 1 else 's'}; {summary}")
        return 1
    print(f"PASS {arguments.label}: {summary}")
    return 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="hand-off views against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper", help="one-instance wrapper from the LEF, checked against the Liberty")
    command.add_argument("--lef", required=True)
    command.add_argument("--liberty", action="append", default=[])
    command.add_argument("--top", required=True)
    command.add_argument("--module", default="handoff_wrapper")
    command.add_argument("--output", required=True)

    command = commands.add_parser("shift", help="copy of a Liberty view with one pin's tables moved")
    command.add_argument("liberty")
    command.add_argument("output")
    command.add_argument("--pin", required=True)
    command.add_argument("--delta", type=float, default=50.0)

    command = commands.add_parser("verdict", help="view against flat slack, port by port")
    command.add_argument("--setup", nargs=2, required=True, metavar=("VIEW", "FLAT"))
    command.add_argument("--hold", nargs=2, required=True, metavar=("VIEW", "FLAT"))
    command.add_argument("--setup-tolerance", type=float, required=True)
    command.add_argument("--hold-tolerance", type=float, required=True)
    command.add_argument("--interface", action="append", default=[], help="LABEL=PATTERN[,PATTERN]")
    command.add_argument("--report", required=True)
    command.add_argument("--label", default="handoff_compare")
    command.add_argument("--show", type=int, default=10)

    arguments = parser.parse_args()
    try:
        if arguments.command == "wrapper":
            wrapper(arguments)
            return 0
        if arguments.command == "shift":
            shift(arguments)
            return 0
        return verdict(arguments)
    except (CompareError, OSError, ValueError) as error:
        print(f"FAIL {getattr(arguments, 'label', 'handoff_compare')}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
