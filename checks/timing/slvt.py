#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CELL_REPORT = Path(__file__).resolve().parents[2] / "flow" / "scripts" / "cell_report.py"

# An instance with no connection at all is a fill, tap or decap cell.
UNCONNECTED = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*\)\s*;\s*$")


def logic_only(netlist, copy):
    dropped = 0
    with open(netlist) as text, open(copy, "w") as out:
        for line in text:
            if UNCONNECTED.match(line):
                dropped += 1
                continue
            out.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="TOP=NETLIST")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    shares = []
    failures = []
    for level in args.levels:
        top, _, netlist = level.partition("=")
        if not Path(netlist).is_file():
            failures.append(f"{top}: no netlist {netlist}")
            continue
        copy = out / f"{top}.logic.v"
        dropped = logic_only(netlist, copy)
        counts = out / f"{top}.cells.txt"
        counts.unlink(missing_ok=True)
        result = subprocess.run([sys.executable, str(CELL_REPORT), "--netlist", str(copy), "--top", top,
                                 "--max-slvt", str(args.limit), "--out", str(counts)],
                                capture_output=True, text=True)
        (out / f"{top}.log").write_text(result.stdout + result.stderr)
        if not counts.exists():
            failures.append(f"{top}: no count ({(result.stderr or result.stdout).strip()})")
            continue
        values = dict(line.split(" ", 1) for line in counts.read_text().splitlines())
        share = float(values["slvt_pct"])
        shares.append(f"{top} {share:.1f}% of {values['cells']} cells ({dropped} physical cells left out)")
        if result.returncode != 0:
            failures.append(f"{top} {share:.1f}%")

    verdict = "FAIL" if failures or not shares else "PASS"
    line = f"slvt: {verdict} " + ", ".join(shares) + f", limit {args.limit:g}%"
    if failures:
        line += " (" + "; ".join(failures) + ")"
    (out / "slvt.rpt").write_text(line + "\n")
    print(line)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
