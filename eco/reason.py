#!/usr/bin/env python3
"""Runs the ECO's new bench cases one at a time on a bench built with the
release's RTL, and holds each to its outcome there.

Each case is TEST:CASE:OUTCOME. OUTCOME 'pass' means the case must pass on
the release; any other text, with + for a space, must appear in the case's
failure. A case that
ends otherwise, or leaves no log, fails this check."""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period", default="0.888889")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    def run(entry):
        test, case, _ = entry.split(":", 2)
        log = logs / f"{test}.{case}.log"
        with open(log, "w") as out:
            subprocess.run([arguments.binary, f"+test={test}", f"+case={case}", f"+period_ns={arguments.period}"],
                           stdout=out, stderr=subprocess.STDOUT, timeout=600)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(run, arguments.cases))

    failed = 0
    for entry in arguments.cases:
        test, case, outcome = entry.split(":", 2)
        outcome = outcome.replace("+", " ")
        log = logs / f"{test}.{case}.log"
        lines = log.read_text(errors="replace").splitlines()
        failures = [line for line in lines if "BENCH FAIL" in line]
        passed = bool(lines) and [line for line in lines if not line.startswith("- ")][-1:] == ["BENCH PASS"] \
            and not failures
        if outcome == "pass":
            verdict = passed
            seen = "passes" if passed else (failures[0].strip() if failures else "ends without a verdict")
        else:
            verdict = not passed and any(outcome in line for line in failures)
            seen = failures[0].strip() if failures else ("passes" if passed else "ends without a verdict")
        print(f"{'PASS' if verdict else 'FAIL'} {test} {case}: expected {outcome!r} on the release RTL, saw: {seen}")
        failed += not verdict
    print(f"eco reason: {len(arguments.cases) - failed} of {len(arguments.cases)} cases end on the release RTL "
          "as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
