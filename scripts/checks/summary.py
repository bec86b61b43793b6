#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : one verdict from several timer sessions
# ----------------------------------------------------------------------------

import argparse
import os
import sys


def read_result(path):
    if not os.path.isfile(path):
        raise ValueError(f"no result {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key:
                values[key] = value
    if values.get("verdict") not in ("PASS", "FAIL"):
        raise ValueError(f"{path} has no verdict")
    return values


def scenario(path):
    return os.path.splitext(os.path.basename(path))[0]


def measured(results, key):
    """Sessions that reached their figures; the others failed before"""
    return [(name, values) for name, values in results if key in values]


def timing(results, arguments):
    timed = measured(results, "setup_ps")
    if not timed:
        return f"no session of {len(results)} reached its figures"
    setup = min((float(values["setup_ps"]), name) for name, values in timed)
    hold = min((float(values["hold_ps"]), name) for name, values in timed)
    return (f"worst setup {setup[0]:.1f} ps ({setup[1]}), worst hold {hold[0]:.1f} ps ({hold[1]}) "
            f"over {len(timed)} of {len(results)} sessions")


def slew(results, arguments):
    timed = measured(results, "pins")
    if not timed:
        return f"no session of {len(results)} reached its figures"
    pins = sum(int(values["pins"]) for _, values in timed)
    over = sum(int(values["over"]) for _, values in timed)
    limited = [(name, values) for name, values in timed if int(values["pins"]) > 0]
    if not limited:
        return f"no clock-path slew limit in any of {len(timed)} sessions"
    worst = max((float(values["worst_slew_ps"]), name) for name, values in limited)
    return f"{over} of {pins} clock pin slews over the limit, worst {worst[0]:.1f} ps ({worst[1]})"


def power(results, arguments):
    if len(results) != 2:
        raise ValueError("power needs the idle result, then the full-load result")
    (idle_name, idle), (load_name, load) = results
    if "standard_mw" not in idle or "standard_mw" not in load:
        raise ValueError("a power session failed before its figures")
    idle_mw = float(idle["standard_mw"])
    load_mw = float(load["standard_mw"])
    if load_mw <= 0.0:
        raise ValueError(f"full-load power of {load_mw} mW")
    share = 100.0 * idle_mw / load_mw
    arguments.share = share
    return (f"idle {share:.1f} % of full load (limit {arguments.limit:g} %), "
            f"{idle_mw:.3f} of {load_mw:.3f} mW standard cells")


KINDS = {"timing": timing, "slew": slew, "power": power}


def main():
    parser = argparse.ArgumentParser(description="Joins the results of several timer sessions.")
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("results", nargs="+")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, default=15.0, help="idle share limit in percent (power)")
    arguments = parser.parse_args()

    try:
        results = [(scenario(path), read_result(path)) for path in arguments.results]
        figure = KINDS[arguments.kind](results, arguments)
    except (ValueError, KeyError) as error:
        print(f"FAIL {arguments.label}: {error}")
        sys.exit(1)

    failed = [name for name, values in results if values["verdict"] != "PASS"]
    for name, values in results:
        print(f"  {values['verdict']} {name}: {values.get('note', '')}")
    passed = not failed
    if arguments.kind == "power":
        passed = passed and arguments.share <= arguments.limit
    if failed:
        figure += f", failing: {' '.join(failed)}"
    print(f"{'PASS' if passed else 'FAIL'} {arguments.label}: {figure}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
