#!/usr/bin/env python3
"""Writes the scan chains of a level after an ECO that put new registers
into them, each just ahead of a named register of the release."""

import argparse
import pathlib
import re
import sys


def plain(name):
    return name.strip("{}").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's scan folder")
    parser.add_argument("--inserted", required=True, help="lines of new register and the register it precedes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    release = pathlib.Path(arguments.release)
    ahead = {}
    for line in open(arguments.inserted):
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if len(words) != 2:
            continue
        ahead.setdefault(plain(words[1]), []).append(plain(words[0]))

    order = []
    placed = set()
    counts = {}
    for line in (release / "chains.order").read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            order.append(line)
            continue
        chain, _, name = fields
        for new in ahead.get(name, []):
            order.append((chain, new))
            placed.add(new)
            counts[chain] = counts.get(chain, 0) + 1
        order.append((chain, name))
    missing = sorted({new for news in ahead.values() for new in news} - placed)
    if missing:
        sys.exit(f"chains: registers to precede not found in any chain: {missing[:5]}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    index = {}
    lines = []
    firsts = {}
    for entry in order:
        if isinstance(entry, str):
            lines.append(entry)
            continue
        chain, name = entry
        position = index.get(chain, 0)
        index[chain] = position + 1
        firsts.setdefault(chain, name)
        lines.append(f"{chain} {position} {name}")
    (out / "chains.order").write_text("\n".join(lines) + "\n")

    # Each scan flop inverts, so every register put in turns the chain's parity.
    table = []
    for line in (release / "chains.txt").read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or not fields or not fields[0].isdigit():
            table.append(line)
            continue
        chain = fields[0]
        added = counts.get(chain, 0)
        if added:
            length = int(fields[2]) + added
            inverting = fields[3] == "yes"
            if added % 2:
                inverting = not inverting
            fields[2] = str(length)
            fields[3] = "yes" if inverting else "no"
            fields[6] = firsts[chain]
            line = (f"{fields[0]:<5} {fields[1]:<9} {fields[2]:<6} {fields[3]:<9} {fields[4]:<12} {fields[5]:<13} "
                    + " ".join(fields[6:]))
        table.append(line)
    (out / "chains.txt").write_text("\n".join(table) + "\n")
    print(f"chains: {len(placed)} registers put into {len(counts)} chains")


if __name__ == "__main__":
    main()
