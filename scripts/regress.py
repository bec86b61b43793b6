#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# regress.py : testbench runs over many seeds, and their summaries
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time

PENDING_PREFIX = "regress_"


class RegressError(Exception):
    pass


class Function:
    def __init__(self, words):
        if len(words) < 3:
            raise RegressError("--function takes a name, the seeds and the binary, then its plusargs")
        self.name = words[0]
        self.seeds = seed_list(words[1])
        self.binary = words[2]
        self.plusargs = words[3:]
        self.tests = []
        self.strict = False


def seed_list(text):
    if text.isdigit():
        if int(text) < 1:
            raise RegressError("a function needs at least one seed")
        return list(range(1, int(text) + 1))
    try:
        return sorted({int(word) for word in text.split(",")})
    except ValueError:
        raise RegressError(f"seeds '{text}' are neither a count nor a list such as 2,5") from None


def seeds_count(number):
    return f"{number} seed" if number == 1 else f"{number} seeds"


def log_path(output, function, test, seed):
    return os.path.join(output, function, test, f"seed{seed}.log")


# ============================================================================
# Runs
# ============================================================================

def run_bench(output, function, test, seed, timeout):
    log = log_path(output, function.name, test, seed)
    command = [function.binary, f"+test={test}", f"+seed={seed}"] + function.plusargs
    begin = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            handle.write(f"regress: {function.binary} did not start: {error}\n")
            return test, seed, "unstarted", 0.0, begin, begin
        try:
            status = f"exit {process.wait(timeout=timeout)}"
        except subprocess.TimeoutExpired:
            # The whole group goes, so that a simulator's own children cannot
            # keep writing into the log after it is judged.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    end = time.monotonic()
    if status == "timeout":
        with open(log, "a") as handle:
            handle.write(f"regress: stopped after {timeout} s\n")
    return test, seed, status, end - begin, begin, end


def run_all(functions, output, jobs, timeout):
    for function in functions:
        if not os.access(function.binary, os.X_OK):
            raise RegressError(f"{function.name}: no bench binary {function.binary}")
        for test in function.tests:
            folder = os.path.join(output, function.name, test)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
        statuses = os.path.join(output, function.name, "runs.tsv")
        if os.path.exists(statuses):
            os.remove(statuses)

    # Seed by seed, each seed over every function and test, so that the
    # functions run side by side and the slow tests are spread out.
    queue = []
    for position in range(max(len(function.seeds) for function in functions)):
        for function in functions:
            if position < len(function.seeds):
                queue += [(function, test, function.seeds[position]) for test in function.tests]

    remaining = {(function.name, test): len(function.seeds) for function in functions for test in function.tests}
    passed = {key: 0 for key in remaining}
    results = {function.name: [] for function in functions}
    done = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_bench, output, function, test, seed, timeout): function
                   for function, test, seed in queue}
        for future in concurrent.futures.as_completed(futures):
            function, outcome = futures[future], future.result()
            test, seed, status = outcome[:3]
            results[function.name].append(outcome)
            ok = judge(log_path(output, function.name, test, seed), status).passed
            done += 1
            failed += not ok
            passed[(function.name, test)] += ok
            remaining[(function.name, test)] -= 1
            if done * 10 // len(queue) > (done - 1) * 10 // len(queue):
                print(f"{done} of {len(queue)} runs ended, {failed} failed", flush=True)
            if remaining[(function.name, test)] == 0:
                print(f"{function.name} {test}: {passed[(function.name, test)]} of {len(function.seeds)} seeds passed",
                      flush=True)

    timing = {}
    for function in functions:
        outcomes = sorted(results[function.name], key=lambda outcome: (function.tests.index(outcome[0]), outcome[1]))
        with open(os.path.join(output, function.name, "runs.tsv"), "w") as handle:
            for test, seed, status, seconds, _, _ in outcomes:
                handle.write(f"{test}\t{seed}\t{status}\t{seconds:.2f}\n")
        span = max(outcome[5] for outcome in outcomes) - min(outcome[4] for outcome in outcomes)
        timing[function.name] = (span, sum(outcome[3] for outcome in outcomes))
    return timing


def read_statuses(output, function):
    statuses = {}
    path = os.path.join(output, function, "runs.tsv")
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if len(words) == 4 and words[1].isdigit():
                    statuses[(words[0], int(words[1]))] = (words[2], float(words[3]))
    return statuses


# ============================================================================
# Verdict of one run
# ============================================================================

class Verdict:
    def __init__(self, passed, reason="", own=False, lines=()):
        self.passed = passed
        self.reason = reason
        # A run that ended normally on its own failing verdict, so its cause
        # may be a listed fault of the design. Any other failure is the
        # bench's or the simulator's, and no pending row covers it.
        self.own = own
        self.lines = lines


def judge(path, status):
    if not os.path.isfile(path):
        return Verdict(False, "log missing")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    if status is None:
        return Verdict(False, "no exit status recorded", lines=lines)
    if status == "timeout":
        return Verdict(False, "timeout", lines=lines)
    if status == "unstarted":
        return Verdict(False, "bench did not start", lines=lines)

    verdicts = [line for line in lines if line.startswith("BENCH")]
    errors = [line for line in lines if line.startswith("ERROR")]
    failed = any("BENCH FAIL" in line for line in lines)
    if not verdicts:
        return Verdict(False, "no verdict" if status == "exit 0" else f"no verdict, {status}", lines=lines)
    if status != "exit 0":
        return Verdict(False, f"{status} after {verdicts[-1]}", lines=lines)
    if verdicts[-1] == "BENCH PASS" and not errors and not failed:
        return Verdict(True, lines=lines)
    return Verdict(False, errors[0] if errors else verdicts[-1], own=True, lines=lines)


# ============================================================================
# Bench lines
# ============================================================================

def case_line(line):
    """CASE <name> <count>, where the name holds spaces"""
    words = line.split()
    if len(words) < 3 or words[0] != "CASE" or not words[-1].isdigit():
        return None
    return " ".join(words[1:-1]), int(words[-1])


def reset_position_line(line):
    """RESET_POSITION <resets> <transfer> <cycle> <count>"""
    words = line.split()
    if len(words) < 5 or words[0] != "RESET_POSITION":
        return None
    try:
        return words[1], " ".join(words[2:-2]), int(words[-2]), int(words[-1])
    except ValueError:
        return None


# ============================================================================
# Summary of one function
# ============================================================================

class Summary:
    def __init__(self, function, output, pending):
        self.function = function
        self.test_rows = []
        self.case_rows = []
        self.position_rows = []
        self.unread = 0
        self.missing = []
        self.hard = []
        self.listed = {}
        self.unlisted = []
        self.run_seconds = 0.0

        statuses = read_statuses(output, function.name)
        cases = {}
        positions = {}
        for test in function.tests:
            seeds_run, failures = [], []
            for seed in function.seeds:
                path = log_path(output, function.name, test, seed)
                status, seconds = statuses.get((test, seed), (None, 0.0))
                self.run_seconds += seconds
                verdict = judge(path, status)
                if verdict.reason == "log missing":
                    self.missing.append((test, seed))
                    continue
                seeds_run.append(seed)
                if not verdict.passed:
                    failures.append((seed, verdict))
                self.read_lines(test, seed, verdict.lines, cases, positions)

            for seed, verdict in failures:
                entry = (test, seed, verdict.reason)
                if not verdict.own:
                    self.hard.append(entry)
                elif PENDING_PREFIX + test in pending and not function.strict:
                    self.listed.setdefault(test, []).append(entry)
                else:
                    self.unlisted.append(entry)
            first_seed, first_reason = (failures[0][0], failures[0][1].reason) if failures else ("-", "-")
            self.test_rows.append([test, len(function.seeds), len(seeds_run), len(seeds_run) - len(failures),
                                   len(failures), first_seed, first_reason])

            for (case_test, name), counts in sorted(cases.items()):
                if case_test != test:
                    continue
                values = [counts.get(seed, 0) for seed in seeds_run]
                self.case_rows.append([test, name, counts.get(1, 0) if 1 in seeds_run else "-",
                                       min(values), sum(1 for value in values if value < 1)])

            for (position_test, resets, transfer), reached in sorted(positions.items()):
                if position_test != test:
                    continue
                every = set().union(*reached.values())
                self.position_rows.append([test, resets, transfer, len(reached.get(1, ())) if 1 in seeds_run else "-",
                                           len(every), max(every) if every else "-"])

    def read_lines(self, test, seed, lines, cases, positions):
        for line in lines:
            if line.startswith("CASE "):
                parsed = case_line(line)
                if parsed is None:
                    self.unread += 1
                    continue
                name, count = parsed
                cases.setdefault((test, name), {})[seed] = count
            elif line.startswith("RESET_POSITION "):
                parsed = reset_position_line(line)
                if parsed is None:
                    self.unread += 1
                    continue
                resets, transfer, cycle, count = parsed
                reached = positions.setdefault((test, resets, transfer), {}).setdefault(seed, set())
                if count >= 1:
                    reached.add(cycle)


# ============================================================================
# Tables
# ============================================================================

def plain_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def rst_text(text):
    text = str(text)
    if text == "-":
        return "\\-"
    for character in "\\*`|_":
        text = text.replace(character, "\\" + character)
    return text


def rst_table(headers, rows):
    cells = [headers] + [[rst_text(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    return [rule, lines[0], rule] + lines[1:] + [rule]


TEST_HEADERS = ["test", "asked", "run", "passed", "failed", "first failing seed", "first error"]
CASE_HEADERS = ["test", "case", "seed 1", "least", "seeds below 1"]
POSITION_HEADERS = ["test", "resets", "transfer", "cycles at seed 1", "cycles, all seeds", "largest cycle"]
NO_POSITIONS = "No RESET_POSITION line was printed, so no reset position was reached."
NO_CASES = "No CASE line was printed."


def seeds_text(seeds):
    if seeds == list(range(1, len(seeds) + 1)):
        return f"1 to {len(seeds)}"
    return ", ".join(str(seed) for seed in seeds)


def write_summary(summary, output, timing, jobs):
    function = summary.function
    command = " ".join([function.binary, "+test=TEST", "+seed=N"] + function.plusargs)
    if timing:
        time_text = f"{timing[0]:.0f} s of wall-clock time at {jobs} jobs beside the other functions, {timing[1]:.0f} s of runs"
    else:
        time_text = f"{summary.run_seconds:.0f} s of runs"
    unread = f"{summary.unread} CASE or RESET_POSITION lines were not understood." if summary.unread else ""

    plain = [f"Seed regression of {function.name}", "",
             f"run       {command}", f"seeds     {seeds_text(function.seeds)} for each test", f"time      {time_text}",
             "", "Tests", ""] + plain_table(TEST_HEADERS, summary.test_rows)
    plain += ["", "Directed cases", ""]
    plain += plain_table(CASE_HEADERS, summary.case_rows) if summary.case_rows else [NO_CASES]
    plain += ["", "Reset positions", ""]
    plain += plain_table(POSITION_HEADERS, summary.position_rows) if summary.position_rows else [NO_POSITIONS]
    if unread:
        plain += ["", unread]

    title = f"Seed regression of {function.name}"
    rst = ["=" * len(title), title, "=" * len(title), "",
           f"Every test was run as ``{command}`` at seeds {seeds_text(function.seeds)}. The runs took {time_text}.",
           "",
           "1 Tests", "=======", "",
           "The table below gives the runs of each test, and the first error of the first failing seed.", ""]
    rst += rst_table(TEST_HEADERS, summary.test_rows)
    rst += ["", "2 Directed cases", "================", "",
            "The table below gives the count of each directed case at seed 1 and its least count over the seeds. "
            "A run that does not print the case counts 0.", ""]
    rst += rst_table(CASE_HEADERS, summary.case_rows) if summary.case_rows else [NO_CASES]
    rst += ["", "3 Reset positions", "=================", ""]
    if summary.position_rows:
        rst += ["The table below gives the cycles reached by each reset and transfer. "
                "A cycle is reached when its count is 1 or more.", ""]
        rst += rst_table(POSITION_HEADERS, summary.position_rows)
    else:
        rst += [NO_POSITIONS]
    if unread:
        rst += ["", unread]

    folder = os.path.join(output, function.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(plain) + "\n")
    with open(os.path.join(folder, "summary.rst"), "w") as handle:
        handle.write("\n".join(rst) + "\n")
    return plain


# ============================================================================
# Pending rows
# ============================================================================

def read_pending(path):
    rows = {}
    if path is None:
        return rows
    if not os.path.isfile(path):
        raise RegressError(f"no pending list {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or not words[0].startswith(PENDING_PREFIX):
                continue
            key, reason = words[0], words[1] if len(words) > 1 else ""
            if ":" in key:
                raise RegressError(f"{path} line {number}: the key {key} holds a colon")
            if not reason.strip():
                raise RegressError(f"{path} line {number}: {key} gives no reason")
            rows[key] = reason.strip()
    return rows


# ============================================================================
# Verdict
# ============================================================================

def verdict(summaries, pending, tests_run):
    lines = []
    problems = {}

    def grouped(entries):
        by_test = {}
        for test, seed, reason in entries:
            by_test.setdefault(test, []).append((seed, reason))
        return by_test.items()

    def count(kind, number):
        problems[kind] = problems.get(kind, 0) + number

    for summary in summaries:
        name = summary.function.name
        for test, seeds in grouped((test, seed, "") for test, seed in summary.missing):
            lines.append(f"missing: {name} {test}: no log at seeds {', '.join(str(seed) for seed, _ in seeds)}")
            count("runs missing", len(seeds))
        for test, seeds in grouped(summary.hard):
            lines.append(f"failed: {name} {test}: {seeds_count(len(seeds))}, first {seeds[0][0]}: {seeds[0][1]}")
            count("runs without a normal verdict", len(seeds))
        for test, seeds in grouped(summary.unlisted):
            refused = f" ({PENDING_PREFIX}{test} excuses no failure of {name})" if PENDING_PREFIX + test in pending else ""
            lines.append(f"unlisted: {name} {test}: {seeds_count(len(seeds))}, first {seeds[0][0]}: {seeds[0][1]}{refused}")
            count("failing runs not listed", len(seeds))
        for test, seeds in grouped(entry for entries in summary.listed.values() for entry in entries):
            lines.append(f"listed: {name} {test}: {seeds_count(len(seeds))}, first {seeds[0][0]}: {seeds[0][1]} "
                         f"({PENDING_PREFIX}{test})")

    listed_tests = {test for summary in summaries for test in summary.listed}
    for key in sorted(pending):
        test = key[len(PENDING_PREFIX):]
        if test not in listed_tests:
            where = "nothing fails under it" if test in tests_run else "no such test was run"
            lines.append(f"stale: {key} is listed as pending, but {where}")
            count("pending rows without a failure", 1)

    runs = sum(row[2] for summary in summaries for row in summary.test_rows)
    failed = sum(row[4] for summary in summaries for row in summary.test_rows)
    if problems:
        lines.append("REGRESS FAIL: " + ", ".join(f"{number} {kind}" for kind, number in problems.items()))
        return lines, 1
    if failed:
        keys = ", ".join(sorted(PENDING_PREFIX + test for test in listed_tests))
        lines.append(f"REGRESS OPEN: {failed} of {runs} runs failed, all under listed tests ({keys})")
        return lines, 0
    lines.append(f"REGRESS PASS: {runs} runs passed")
    return lines, 0


# ============================================================================
# Mutants
# ============================================================================

MUTANT_HEADERS = ["mutant", "runs", "failed", "first failing test and seed", "first error", "verdict"]


def mutant_verdict(summaries, output):
    """Each function is a mutant: killed by any failing run, hung runs included"""
    rows = []
    problems = []
    for summary in summaries:
        name = summary.function.name
        runs = sum(row[2] for row in summary.test_rows)
        failures = summary.hard + summary.unlisted + [entry for entries in summary.listed.values() for entry in entries]
        unstarted = [entry for entry in failures if entry[2] == "bench did not start"]
        if summary.missing or unstarted:
            problems.append(f"{name}: {len(summary.missing)} logs missing, {len(unstarted)} runs not started")
        if failures:
            test, seed, reason = min(failures, key=lambda entry: (entry[1], entry[0]))
            rows.append([name, runs, len(failures), f"{test} {seed}", reason, "killed"])
        else:
            rows.append([name, runs, 0, "-", "-", "survived"])

    plain = ["Mutants", ""] + plain_table(MUTANT_HEADERS, rows)
    rst = ["The table below gives, for each mutant, the runs that failed and the first of them.", ""]
    rst += rst_table(MUTANT_HEADERS, rows)
    with open(os.path.join(output, "mutants.txt"), "w") as handle:
        handle.write("\n".join(plain) + "\n")
    with open(os.path.join(output, "mutants.rst"), "w") as handle:
        handle.write("\n".join(rst) + "\n")

    lines = plain + [""] + [f"missing: {problem}" for problem in problems]
    killed = sum(1 for row in rows if row[-1] == "killed")
    if problems:
        lines.append(f"REGRESS FAIL: {len(problems)} mutants not run in full")
        return lines, 1
    lines.append(f"MUTANTS: {killed} of {len(rows)} killed, {len(rows) - killed} survived")
    return lines, 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Runs the testbench over many seeds and summarizes the runs.")
    parser.add_argument("--function", nargs="+", action="append", required=True, metavar="WORD",
                        help="NAME SEEDS BINARY [PLUSARG ...], where SEEDS is a count from 1 or a list such as 2,5")
    parser.add_argument("--tests", required=True, help="tests, separated by spaces")
    parser.add_argument("--tests-for", nargs=2, action="append", default=[], metavar=("NAME", "TESTS"),
                        help="tests of one function, in place of --tests")
    parser.add_argument("--strict", action="append", default=[], metavar="NAME",
                        help="a function whose failures no pending row excuses")
    parser.add_argument("--output", required=True, help="folder of the logs and summaries")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run may take")
    parser.add_argument("--pending", help="pending list, whose regress_TEST rows name failing tests")
    parser.add_argument("--judge", action="store_true", help="judge the logs already in the folder, running nothing")
    parser.add_argument("--mutants", action="store_true",
                        help="each function is a mutant, killed when any of its runs fails")
    arguments = parser.parse_args()

    try:
        functions = [Function(words) for words in arguments.function]
        names = [function.name for function in functions]
        if len(set(names)) != len(names):
            raise RegressError("a function is given twice")
        own_tests = dict(arguments.tests_for)
        for name in list(own_tests) + arguments.strict:
            if name not in names:
                raise RegressError(f"{name} is not among the functions")
        for function in functions:
            function.tests = list(dict.fromkeys(own_tests.get(function.name, arguments.tests).split()))
            function.strict = function.name in arguments.strict
            if not function.tests:
                raise RegressError(f"{function.name}: no test to run")
        tests = list(dict.fromkeys(test for function in functions for test in function.tests))
        pending = read_pending(arguments.pending)
        timing = {}
        if not arguments.judge:
            timing = run_all(functions, arguments.output, arguments.jobs, arguments.timeout)
    except RegressError as error:
        print(f"REGRESS FAIL: {error}")
        return 1

    summaries = []
    for function in functions:
        summary = Summary(function, arguments.output, pending)
        print()
        print("\n".join(write_summary(summary, arguments.output, timing.get(function.name), arguments.jobs)))
        summaries.append(summary)

    if arguments.mutants:
        lines, status = mutant_verdict(summaries, arguments.output)
    else:
        lines, status = verdict(summaries, pending, tests)
    print()
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
