#!/usr/bin/env python3
import re
import sys

netlist, order, copy = sys.argv[1:4]

chains = {}
with open(order) as handle:
    for line in handle:
        index, position, name = line.split(None, 2)
        chains.setdefault(int(index), []).append(name.strip())

with open(netlist) as handle:
    text = handle.read()


def si_span(name):
    """Start and end of the SI net of instance name."""
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit("no instance %s in %s" % (name, netlist))
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, match.end(), end)
    return pin.start(1), pin.end(1)


# The flops at position 100 of chains 0 and 1 take each other's scan input,
# and the flop at position 300 of chain 5 takes a constant.
first = chains[0][100]
second = chains[1][100]
cut = chains[5][300]
edits = []
first_span = si_span(first)
second_span = si_span(second)
edits.append((first_span, text[second_span[0]:second_span[1]]))
edits.append((second_span, text[first_span[0]:first_span[1]]))
edits.append((si_span(cut), "1'b0"))
for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

with open(copy, "w") as handle:
    handle.write(text)
print("crossed %s (chain 0) and %s (chain 1), cut %s (chain 5)" % (first, second, cut))
