#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def count(netlist, top):
    counts = {"cells": 0, "R": 0, "L": 0, "SL": 0, "flops": 0, "srams": 0, "blocks": 0, "other": 0}
    module = None
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["module"]:
                module = re.split(r"[\s(;]", words[1])[0]
                continue
            if module != top:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if flavour:
                counts["cells"] += 1
                counts[flavour.group(1)] += 1
                if re.match(r"(DFF|SDF)", cell):
                    counts["flops"] += 1
            elif cell.startswith("fake"):
                counts["srams"] += 1
            elif cell.startswith("fcsa_"):
                counts["blocks"] += 1
            else:
                counts["other"] += 1
    if module is None:
        sys.exit(f"cell report: no module in {netlist}")
    if counts["cells"] == 0:
        sys.exit(f"cell report: no cells of {top} in {netlist}")
    return counts


def read_counts(path):
    values = {}
    with open(path) as text:
        for line in text:
            key, _, value = line.partition(" ")
            values[key] = value.strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--top")
    parser.add_argument("--max-slvt", type=float)
    parser.add_argument("--out")
    parser.add_argument("--total", nargs=2, metavar=("PORT", "TOP"))
    parser.add_argument("--copies", type=int, default=8)
    args = parser.parse_args()

    if args.total:
        port = read_counts(args.total[0])
        top = read_counts(args.total[1])
        port_cells = int(port["cells"])
        top_cells = int(top["cells"])
        print(f"{'level':<12}{'cells':>10}{'copies':>8}{'total':>10}")
        print(f"{'fcsa_port':<12}{port_cells:>10}{args.copies:>8}{port_cells * args.copies:>10}")
        print(f"{'fcsa_top':<12}{top_cells:>10}{1:>8}{top_cells:>10}")
        print(f"{'all levels':<12}{'':>10}{'':>8}{top_cells + args.copies * port_cells:>10}")
        return

    counts = count(args.netlist, args.top)
    slvt = 100.0 * counts["SL"] / counts["cells"]
    lines = [f"{key} {value}" for key, value in counts.items()]
    lines.append(f"slvt_pct {slvt:.1f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.top}: " + ", ".join(lines))
    if args.max_slvt is not None and slvt > args.max_slvt:
        sys.exit(f"cell report: SLVT is {slvt:.1f}% of the cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
