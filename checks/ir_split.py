#!/usr/bin/env python3
import argparse
import json
import sys


def drop_pct(path):
    with open(path) as report:
        figures = json.load(report)["figures"]
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True, help="the port's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--port-share", type=float, default=0.5)
    parser.add_argument("--top-share", type=float, default=2.0)
    parser.add_argument("--limit", type=float, default=2.5)
    args = parser.parse_args()

    try:
        port = drop_pct(args.port)
        top = drop_pct(args.top)
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"ir split: FAIL, cannot read a level's drop: {error}")
        return 1

    total = port + top
    failures = []
    if port > args.port_share:
        failures.append(f"port {port:.3f}% over its {args.port_share}%")
    if top > args.top_share:
        failures.append(f"top {top:.3f}% over its {args.top_share}%")
    if total > args.limit:
        failures.append(f"sum {total:.3f}% over {args.limit}%")
    verdict = "FAIL, " + ", ".join(failures) if failures else "PASS"
    print(f"ir split: port {port:.3f}%, top {top:.3f}%, sum {total:.3f}% of {args.limit}%: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
