#!/usr/bin/env python3
"""Runs bench cases one at a time on a bench built with the previous
release's RTL, and holds each to its outcome there.

Each case is TEST[,PLUSARG...]:CASE:OUTCOME. CASE '-' runs the whole run.
OUTCOME 'pass' means the case must pass on the previous release; any other
text, with + for a space, must appear in its first failure. A case that ends
otherwise, runs past its time or leaves no log fails this check."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys


def parse(entry):
    parts = entry.split(":", 2)
    if len(parts) != 3 or not parts[0] or not parts[1] or not parts[2]:
        sys.exit(f"reason: malformed case {entry!r}")
    run, case, outcome = parts
    test, *extra = run.split(",")
    name = test if case == "-" else f"{test}.{case}"
    for plusarg in extra:
        name += "." + plusarg.lstrip("+").replace("=", "")
    return test, case, outcome.replace("+", " "), extra, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--label", default="reason")
    parser.add_argument("--period", default="0.888889")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    cases = [parse(entry) for entry in arguments.cases]

    def run(case):
        test, name_of_case, _, extra, name = case
        command = [arguments.binary, f"+test={test}", f"+period_ns={arguments.period}"] + extra
        if name_of_case != "-":
            command.append(f"+case={name_of_case}")
        log = logs / f"{name}.log"
        with open(log, "w") as out:
            try:
                subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                out.write(f"\nreason: timed out after {arguments.timeout} s\n")
                return False
        return True

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(run, cases))

    failed = 0
    for (test, name_of_case, outcome, extra, name), ended in zip(cases, finished):
        log = logs / f"{name}.log"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        failures = [line for line in lines if "BENCH FAIL" in line]
        passed = ended and bool(lines) and [line for line in lines if not line.startswith("- ")][-1:] == ["BENCH PASS"] \
            and not failures
        if not ended:
            verdict = False
            seen = "timed out"
        elif outcome == "pass":
            verdict = passed
            seen = "passes" if passed else (failures[0].strip() if failures else "ends without a verdict")
        else:
            verdict = not passed and bool(failures) and outcome in failures[0]
            seen = failures[0].strip() if failures else ("passes" if passed else "ends without a verdict")
        print(f"{'PASS' if verdict else 'FAIL'} {name}: expected {outcome!r}, saw: {seen}")
        failed += not verdict
    print(f"{arguments.label}: {len(cases) - failed} of {len(cases)} cases end as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
