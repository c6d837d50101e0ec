#!/usr/bin/env python3
import re
import sys

netlist, register, weak, out = sys.argv[1:5]
text = open(netlist).read()

found = re.search(re.escape(register) + r"\s*\(\s*\.CLK\(([^)]+)\)", text)
if not found:
    sys.exit(f"slow leaf: no register {register} in {netlist}")
net = found.group(1).strip()
driver = re.compile(r"^(\s*)(\S+)(\s+\S+\s*\((?:[^;]*?)\.Y\(" + re.escape(net) + r"\)[^;]*;)", re.M | re.S)
match = driver.search(text)
if not match or not match.group(2).startswith("BUF"):
    sys.exit(f"slow leaf: no buffer drives {net}")
text = text[:match.start(2)] + weak + text[match.end(2):]
open(out, "w").write(text)
print(f"slow leaf: {match.group(2)} driving {net} is now {weak}")
