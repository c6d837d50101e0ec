#!/usr/bin/env python3
"""Writes the netlist change of an ECO as a script of edits on named cells.

The release's synthesized netlist and the patched RTL's are compared
register by register: a register, or an output port, whose input cone
differs in structure or in the registers and ports at its leaves has
changed. Its cone is copied from the patched netlist into the routed
database, where a net of the routed database whose cone has the same
structure is reused, and its input is moved to the copy. Registers keep their names, so
the leaves are found by register and pin in the routed database."""

import argparse
import fnmatch
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|fcsa_port)")
MACRO = re.compile(r"^(fakeram|fakeregfile|fcsa_port)")
CLOCK_PINS = {"CLK", "SE", "SI"}


def parse(path):
    """Returns the ports by direction, and each cell's master and pins."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    outputs = set()
    cells = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    body = r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for match in re.finditer(body, text, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net.strip()
        cells[name.strip()] = (master, pins)
    return inputs, outputs, cells


def clean(name):
    return name[1:] if name.startswith("\\") else name


def function(master):
    """A cell's logic function, without its drive strength and threshold."""
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", master.split("_")[0])


def base_name(name):
    """A register's name without the suffix that tells its inferred type."""
    return re.sub(r"\$_\w+_$", "", clean(name))


class Netlist:
    def __init__(self, path):
        self.inputs, self.outputs, self.cells = parse(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        # A macro's outputs are the nets on its pins that nothing else drives.
        for name, (master, pins) in self.cells.items():
            if MACRO.match(master):
                for pin, net in pins.items():
                    if net and net not in self.driver and net not in self.inputs:
                        self.driver[net] = (name, pin)
        self.base = {base_name(name): clean(name) for name in self.cells if self.sequential(name)}
        self.base_register = {base_name(name): name for name in self.cells if self.sequential(name)}
        self.memo = {}

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell][0]))

    def signature(self, net):
        """A hash of the net's cone down to registers, ports and ties."""
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop:" + net
        if re.fullmatch(r"\d+'b[01]+", net):
            key = "const:" + net
        elif net in self.inputs:
            key = "in:" + net
        elif net not in self.driver:
            key = "open:" + net
        else:
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            if self.sequential(cell):
                key = f"reg:{base_name(cell)}:{pin}"
            elif master.startswith("TIE"):
                key = "tie:" + master[:5]
            elif function(master) == "BUF":
                key = self.signature(pins["A"])
            else:
                parts = [function(master), pin]
                for input_pin in sorted(pins):
                    if input_pin not in OUTPUT_PINS:
                        parts.append(input_pin + "=" + self.signature(pins[input_pin]))
                key = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = key
        return key

    def ends(self):
        """Register inputs and output ports, each with the net that feeds it."""
        for name, (master, pins) in self.cells.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and pin not in CLOCK_PINS and net:
                        yield ("pin", base_name(name), pin), net
        for port in self.outputs:
            yield ("port", port, None), port


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the release's routed netlist")
    parser.add_argument("--change", required=True, help="the registers and output ports that the ECO changes")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", help="also write each patched net and the net that carries it")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    release = Netlist(arguments.release)
    patched = Netlist(arguments.patched)
    routed = Netlist(arguments.routed)

    # Nets of the routed database by their cones. Repair renames nets, moves a
    # name across an inverter that it adds, and grows buffer trees, so every
    # net of a tree carries its root's cone; the layout script takes the one
    # nearest the changed registers.
    reuse = {}
    for net in routed.driver:
        signature = routed.signature(net)
        if not signature.startswith(("loop:", "open:", "const:", "in:", "tie:")):
            reuse.setdefault(signature, []).append(net)

    # THE CHANGE
    # Each line names a register by its RTL name, or an output port.
    patched_ends = dict(patched.ends())
    changed = []
    new_registers = []
    beside = {}
    for line in open(arguments.change):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "port":
            end = ("port", words[1], None)
            if end not in patched_ends:
                sys.exit(f"patch: {words[1]} is not an output port")
            changed.append((end, patched_ends[end]))
            continue
        if len(words) == 3 and words[1] == "beside":
            beside[words[0]] = words[2]
        names = sorted(name for name in patched.base if fnmatch.fnmatchcase(name, words[0].replace("[", "[[]")))
        if not names:
            sys.exit(f"patch: no register of the patched netlist matches {words[0]}")
        for name in names:
            if name not in routed.base:
                new_registers.append(name)
            ends = [(end, net) for end, net in patched_ends.items() if end[0] == "pin" and end[1] == name]
            changed.extend(sorted(ends))

    # Registers whose cones differ from the release's and are not named: a
    # change of function, or a cone that synthesis built another way.
    release_ends = {end: release.signature(net) for end, net in release.ends()}
    named = {end for end, _ in changed}
    others = sorted(end for end, net in patched_ends.items()
                    if end not in named and release_ends.get(end) != patched.signature(net))

    # NEW REGISTERS
    # Each new register goes on the clock and scan enable of a register of the
    # release that shares its clock in the patched netlist, and into that
    # register's scan chain just ahead of it.
    flops = []
    new_outputs = {}
    for index, name in enumerate(new_registers):
        cell = patched.base_register[name]
        master, pins = patched.cells[cell]
        chosen = None
        for pattern, sibling_pattern in beside.items():
            match = re.fullmatch(re.escape(pattern).replace(r"\*", "(.*)"), name)
            if match:
                chosen = sibling_pattern.replace("*", match.group(1))
        clock = pins.get("CLK")
        stem = re.sub(r"\[\d+\]$", "", name)
        peers = sorted(other for other, other_cell in patched.base_register.items()
                       if other in routed.base and patched.cells[other_cell][1].get("CLK") == clock)
        if not peers:
            sys.exit(f"patch: no register of the release shares the clock of {name}")
        module = name.rsplit(".", 1)[0]
        same_module = [peer for peer in peers if peer.rsplit(".", 1)[0] == module]
        pool = same_module or peers
        position = re.search(r"\[(\d+)\]$", name)
        sibling = pool[0]
        if position:
            for peer in pool:
                if peer.endswith(f"[{position.group(1)}]") and peer != name:
                    sibling = peer
                    break
        if chosen:
            if chosen not in routed.base or chosen not in peers:
                sys.exit(f"patch: {chosen} is not a register of the release on the clock of {name}")
            sibling = chosen
        output = f"{arguments.prefix}q{index + 1}"
        new_outputs[name] = output
        flops.append((clean(cell), routed.base[sibling], output))

    lines = []
    ties = {}
    made = {}
    counter = [0]

    def net_for(net):
        """The routed database's net that carries the patched net's value."""
        signature = patched.signature(net)
        if signature.startswith(("loop:", "open:")):
            sys.exit(f"patch: net {net} of the patched netlist is {signature}")
        if signature.startswith("const:") or signature.startswith("tie:"):
            value = "1" if signature.endswith(("1", "TIEHI")) else "0"
            if value not in ties:
                ties[value] = f"{arguments.prefix}tie{value}"
            return ("net", ties[value])
        if signature.startswith("in:"):
            return ("port", signature[3:])
        if signature.startswith("reg:"):
            _, register, pin = signature.split(":")
            if register in new_outputs:
                if pin != "QN":
                    sys.exit(f"patch: new register {register} is read on {pin}")
                return ("net", new_outputs[register])
            if signature in reuse:
                return ("near", *reuse[signature])
            return ("pin", register, pin)
        if signature in reuse:
            return ("near", *reuse[signature])
        if signature in made:
            return ("net", made[signature])
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        counter[0] += 1
        name = f"{arguments.prefix}{counter[0]}"
        output = f"{arguments.prefix}n{counter[0]}"
        made[signature] = output
        connections = []
        for input_pin in sorted(pins):
            if input_pin not in OUTPUT_PINS:
                connections.append((input_pin, net_for(pins[input_pin])))
        lines.append((name, master, pin, output, connections))
        return ("net", output)

    moves = [(end, net_for(net)) for end, net in changed]
    if arguments.map:
        with open(arguments.map, "w") as out:
            for net, signature in sorted(patched.memo.items()):
                if signature in reuse:
                    out.write(f"{net} reuse {' '.join(reuse[signature])}\n")
                elif signature in made:
                    out.write(f"{net} made {made[signature]}\n")

    def reference(source):
        kind = source[0]
        if kind == "net":
            return f"[eco_find_net {tcl(clean(source[1]))}]"
        if kind == "near":
            return "[eco_near_net " + " ".join(tcl(clean(net)) for net in source[1:]) + "]"
        if kind == "port":
            return f"[eco_port_net {tcl(clean(source[1]))}]"
        if source[1] not in routed.base:
            sys.exit(f"patch: register {source[1]} is not in the routed netlist")
        return f"[eco_pin_net {tcl(routed.base[source[1]])} {source[2]}]"

    with open(arguments.out, "w") as out:
        out.write(f"# Written by eco/patch.py from {arguments.change} and the patched netlist.\n")
        out.write(f"# {len(changed)} register inputs and ports changed, {len(lines)} cells added\n")
        anchors = sorted({routed.base[end[1]] for end, _ in moves if end[0] == "pin" and end[1] in routed.base})
        if anchors:
            out.write("eco_anchor " + " ".join(tcl(name) for name in anchors) + "\n")
        for value, net in sorted(ties.items()):
            out.write(f"eco_net {net}\n")
            master = "TIEHIx1_ASAP7_75t_R H" if value == "1" else "TIELOx1_ASAP7_75t_R L"
            out.write(f"eco_gate {arguments.prefix}tie{value}_cell {master} {net}\n")
        for name, sibling, output in flops:
            out.write(f"eco_net {output}\n")
            out.write(f"eco_flop {tcl(name)} {tcl(sibling)} {output}\n")
        for name, master, pin, output, connections in lines:
            out.write(f"eco_net {output}\n")
        for name, master, pin, output, connections in lines:
            pins = " ".join(f"{input_pin} {reference(source)}" for input_pin, source in connections)
            out.write(f"eco_gate {name} {master} {pin} {output} {pins}\n")
        for end, source in moves:
            if end[0] == "pin" and end[1] in new_outputs:
                register = clean(patched.base_register[end[1]])
                out.write(f"eco_move_input {tcl(register)} {end[2]} {reference(source)}\n")
            elif end[0] == "pin":
                out.write(f"eco_move_input {tcl(routed.base[end[1]])} {end[2]} {reference(source)}\n")
            else:
                out.write(f"eco_move_port {tcl(end[1])} {reference(source)}\n")
    print(f"patch: {len(new_registers)} new registers")
    print(f"patch: {len(changed)} register inputs and ports changed, {len(lines)} cells added, "
          f"{len(ties)} ties, {sum(map(len, reuse.values()))} routed nets reusable")
    print(f"patch: {len(others)} other register inputs and ports differ in structure from the release")


if __name__ == "__main__":
    main()
