#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_result.py : verdict of a check simulation from its log
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Reads the summary line of a check testbench.")
    parser.add_argument("log")
    parser.add_argument("--status", required=True, help="file with the simulator's exit status")
    parser.add_argument("--summary", required=True, help="first word of the testbench's summary line")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    label = arguments.label

    try:
        with open(arguments.status) as handle:
            status = int(handle.read().strip())
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)

    summaries = [line for line in lines if line.startswith(arguments.summary + " ")]
    if len(summaries) != 1:
        for line in lines[-10:]:
            print(f"  {line}")
        print(f"FAIL {label}: simulation ended with status {status} and {len(summaries)} summary lines")
        sys.exit(1)

    words = summaries[0].split()
    verdict = words[1]
    figure = " ".join(words[2:])
    shown = 0
    for line in lines:
        if re.match(r"(reset_check|scan_shift): ", line) and shown < 40:
            shown += 1
            print(f"  {line}")
    # The check benches' own error lines repeat the summary
    errors = [line for line in lines if line.startswith("ERROR") and "scripts/checks/" not in line]
    for line in errors[:3]:
        print(f"  {line}")
    if errors:
        figure += f", {len(errors)} errors from the simulation"
    passed = verdict == "PASS" and status == 0 and not errors
    if verdict == "PASS" and status != 0:
        figure += f", but the simulator ended with status {status}"
    print(f"{'PASS' if passed else 'FAIL'} {label}: {figure}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
