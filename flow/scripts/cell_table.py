#!/usr/bin/env python3
import argparse
import sys

CELLS = {"logic", "synthesis buffers", "flops", "clock gates", "tie cells", "SRAMs", "partitions",
         "clock tree buffers"}
PHYSICAL = {"tap and end cells", "decap", "fill"}
NOT_BUFFERS = {"remap", "clone"}

# A tree falls in the first class that it fits.
CLASSES = [
    ("with a top-level pin", lambda tree: tree["pins"] > 0),
    ("into several partitions", lambda tree: tree["partitions"] > 1),
    ("into one partition", lambda tree: tree["partitions"] == 1),
    ("fanout over 32", lambda tree: tree["sinks"] > 32),
    ("into SRAMs", lambda tree: tree["srams"] > 0),
    ("HPWL 200 um or more", lambda tree: tree["hpwl_um"] >= 200),
    ("HPWL under 200 um", lambda tree: True),
]


def read_counts(path):
    counts = {}
    try:
        with open(path) as text:
            for line in text:
                purpose, _, number = line.rstrip("\n").partition("\t")
                counts[purpose] = int(number)
    except (OSError, ValueError) as error:
        sys.exit(f"cell table: {path}: {error}")
    if not counts:
        sys.exit(f"cell table: {path} is empty")
    return counts


def read_trees(path):
    trees = []
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            for line in file:
                tree = dict(zip(header, line.rstrip("\n").split("\t")))
                for key in ("sinks", "partitions", "srams", "pins", "hpwl_um", "buffers"):
                    tree[key] = int(tree[key])
                if tree["routed_um"] != "-":
                    tree["routed_um"] = int(tree["routed_um"])
                tree["repairs"] = {prefix: int(number) for prefix, _, number in
                                   (item.partition("=") for item in tree["by_repair"].split(","))}
                trees.append(tree)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"cell table: {path}: {error}")
    if not trees:
        sys.exit(f"cell table: {path} holds no buffer trees")
    return trees


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(c).rjust(w) if isinstance(c, int) else str(c).ljust(w) for c, w in zip(row, widths)]
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def stage_table(stages):
    purposes = list(stages[0][1])
    rows = []
    for purpose in purposes:
        numbers = [counts[purpose] for _, counts in stages]
        if any(numbers):
            name = purpose if purpose in CELLS | PHYSICAL else f"repair: {purpose}"
            rows.append([name] + numbers)
    buffers = [p for p in purposes if p not in CELLS | PHYSICAL | NOT_BUFFERS]
    buffers += ["clock tree buffers", "synthesis buffers"]
    cells = [p for p in purposes if p not in PHYSICAL]
    rows.append(["buffers (tree and repair)"] + [sum(c[p] for p in buffers) for _, c in stages])
    rows.append(["cells without tap, end and fill"] + [sum(c[p] for p in cells) for _, c in stages])
    rows.append(["all instances"] + [sum(c.values()) for _, c in stages])
    return rst_table(["purpose"] + [label for label, _ in stages], rows)


def net_table(trees, count):
    keys = ("net", "driver", "sinks", "partitions", "srams", "hpwl_um", "routed_um", "buffers", "by_repair")
    header = ["net", "driver", "sinks", "partitions", "SRAMs", "HPWL (um)", "routed (um)", "buffers", "by repair"]
    return rst_table(header, [[tree[key] for key in keys] for tree in trees[:count]])


def class_table(trees):
    repairs = sorted({prefix for tree in trees for prefix in tree["repairs"]},
                     key=lambda prefix: -sum(tree["repairs"].get(prefix, 0) for tree in trees))

    def row(name, members):
        return ([name, len(members), sum(tree["buffers"] for tree in members)]
                + [sum(tree["repairs"].get(prefix, 0) for tree in members) for prefix in repairs])

    rows = []
    left = list(trees)
    for name, fits in CLASSES:
        members = [tree for tree in left if fits(tree)]
        left = [tree for tree in left if not fits(tree)]
        if members:
            rows.append(row(name, members))
    rows.append(row("all", trees))
    return rst_table(["buffer trees", "trees", "buffers"] + repairs, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--nets", metavar="FILE")
    parser.add_argument("--net-rows", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        label, _, path = item.partition("=")
        stages.append((label.replace("_", " "), read_counts(path)))
    for label, counts in stages:
        if list(counts) != list(stages[0][1]):
            sys.exit(f"cell table: the stage {label} counts other purposes")

    text = [stage_table(stages)]
    if args.nets:
        trees = read_trees(args.nets)
        text += [net_table(trees, args.net_rows), class_table(trees)]
    with open(args.out, "w") as file:
        file.write("\n\n".join(text) + "\n")


if __name__ == "__main__":
    main()
