#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_window.py : measurement window from a testbench log
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes the dump window of a testbench run as plusargs.")
    parser.add_argument("log")
    parser.add_argument("--begin", required=True, help="FIGURE that starts the window")
    parser.add_argument("--end", required=True, help="FIGURE that ends the window")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    figures = {}
    try:
        with open(arguments.log, errors="replace") as handle:
            for line in handle:
                match = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        print(f"FAIL bench_window: {error}")
        sys.exit(1)

    missing = [name for name in (arguments.begin, arguments.end) if name not in figures]
    if missing:
        print(f"FAIL bench_window: {arguments.log} has no FIGURE {' or '.join(missing)}")
        sys.exit(1)
    begin = figures[arguments.begin]
    end = figures[arguments.end]
    if end <= begin:
        print(f"FAIL bench_window: window from {begin} to {end} ns")
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write(f"+dump_begin_ns={begin}\n+dump_end_ns={end}\n")
    print(f"bench_window: {begin:.0f} to {end:.0f} ns from {arguments.log}")


if __name__ == "__main__":
    main()
