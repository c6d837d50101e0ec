#!/usr/bin/env python3
"""Lists the registers and output ports whose next state differs between two
synthesized netlists, by random simulation of their input cones.

Registers are paired by their RTL names, and each pair starts from the same
random state. A difference found is certain; a register not listed may still
differ in states that the random patterns missed, which the equivalence
check of the changed layout then shows. Used to write an ECO's change list."""

import argparse
import gzip
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import patch  # noqa: E402

WIDTH = 64
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    """Each cell's output pins and their functions, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, state, inputs):
    """Values of every net, given register states and input values."""
    values = {}

    def value(net):
        if net in values:
            return values[net]
        values[net] = 0
        if re.fullmatch(r"\d+'b[01]+", net):
            result = MASK if net.endswith("1") else 0
        elif net in netlist.inputs:
            result = inputs[net]
        elif net not in netlist.driver:
            result = 0
        else:
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if netlist.sequential(cell):
                key = (patch.base_name(cell), pin)
                if key not in state:
                    state[key] = random.getrandbits(WIDTH)
                result = state[key]
            elif master.startswith("TIEHI"):
                result = MASK
            elif master.startswith("TIELO"):
                result = 0
            else:
                table = functions.get(master)
                if table is None or pin not in table:
                    sys.exit(f"changed: no function for {master}/{pin}")
                arguments = {name: value(source) for name, source in pins.items() if name not in patch.OUTPUT_PINS}
                result = eval(table[pin], {}, {"v": arguments}) & MASK
        values[net] = result
        return result

    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.setrecursionlimit(1000000)
    random.seed(arguments.seed)
    functions = liberty_functions(arguments.lib)
    release = patch.Netlist(arguments.release)
    patched = patch.Netlist(arguments.patched)
    release_ends = dict(release.ends())
    patched_ends = dict(patched.ends())
    differ = set()
    for _ in range(arguments.rounds):
        state = {}
        inputs = {name: random.getrandbits(WIDTH) for name in release.inputs | patched.inputs}
        # A register's output pins must agree: QN is the complement of the state.
        for netlist in (release, patched):
            for name, (master, pins) in netlist.cells.items():
                if netlist.sequential(name) and not patch.MACRO.match(master):
                    base = patch.base_name(name)
                    if (base, "QN") not in state:
                        bits = random.getrandbits(WIDTH)
                        state[(base, "QN")] = bits
                        state[(base, "Q")] = ~bits & MASK
        first = simulate(release, functions, state, inputs)
        second = simulate(patched, functions, state, inputs)
        for end, net in patched_ends.items():
            if end not in release_ends:
                differ.add(end)
            elif first(release_ends[end]) != second(net):
                differ.add(end)
    for kind, name, pin in sorted(differ):
        print(f"{name}{'/' + pin if pin else ''}" if kind == "pin" else f"port {name}")
    print(f"changed: {len(differ)} register inputs and output ports differ", file=sys.stderr)


if __name__ == "__main__":
    main()
