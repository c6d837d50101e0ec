#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
KIT_FILES = ("AO", "OA", "SIMPLE", "INVBUF")
FLAVOURS = ("L", "SL")


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name: (direction, msb, lsb)
        self.widths = {}          # every declared net or port: (msb, lsb)
        self.declared = set()     # names of nets and ports
        self.instances = []       # (cell, name, {pin: [bit, ...]})
        self.assigns = []         # (target bit, source bit)


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PIN = re.compile(r"\.\s*(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
INSTANCE = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            statements.append(text[start:position])
            start = position + 1
        elif text.startswith("endmodule", position) and text[start:position].strip() == "":
            statements.append("endmodule")
            position += len("endmodule")
            start = position
            continue
        position += 1
    return statements


def expand(expression, module):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_top_level(inner):
            bits.extend(expand(part, module))
        return bits
    constant = CONSTANT.match(expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            digits = "".join(format(int(d, 16), "04b") for d in digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + d for d in digits]
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        rest = rest.strip()
        name = plain(name)
    else:
        match = re.match(r"([A-Za-z_][\w$]*)\s*(.*)$", expression, re.S)
        name, rest = match.group(1), match.group(2).strip()
    if rest:
        select = re.match(r"\[(\d+)(?::(\d+))?\]$", rest)
        if not select:
            raise ValueError("cannot read the expression '%s'" % expression)
        if select.group(2) is None:
            return ["%s[%s]" % (name, select.group(1))]
        high, low = int(select.group(1)), int(select.group(2))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end + 1])
            position = end + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    module = None
    for statement in split_statements(text):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("module "):
            name = plain(body.split()[1].split("(")[0])
            module = Module(name)
            modules[name] = module
            continue
        if body == "endmodule":
            module = None
            continue
        if module is None:
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in split_top_level(names):
                name = plain(name.strip())
                module.declared.add(name)
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = (kind, int(high) if high else None, int(low) if low else None)
            continue
        if body.startswith("assign "):
            target, source = body[len("assign "):].split("=", 1)
            for bit_target, bit_source in zip(expand(target, module), expand(source, module)):
                module.assigns.append((bit_target, bit_source))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise ValueError("%s: cannot read the statement '%s'" % (path, body[:120]))
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in PIN.findall(connections):
            pins[pin] = expand(expression, module)
        module.instances.append((plain(cell), plain(name), pins))


# CELL KINDS
def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def cell_kind(cell, modules):
    if cell in modules:
        return "partition"
    base = base_cell(cell)
    if re.match(r"SDFH", base):
        return "flop"
    if re.match(r"SDF", base):
        return "other scan flop"
    if re.match(r"D[HL]L", base):
        return "latch"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    return None


# CHAIN TRACING
class Level:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.cache = {}
        self.scan_cache = {}
        for module in modules.values():
            loads = {}
            for cell, instance, pins in module.instances:
                partition = cell in modules
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        key = pin
                        if partition:
                            port = modules[cell].ports.get(pin)
                            if port is None:
                                raise ValueError("%s has no port %s" % (cell, pin))
                            direction, high, low = port
                            if direction != "input":
                                continue
                            if high is not None:
                                key = "%s[%d]" % (pin, high - position if high >= low else high + position)
                        loads.setdefault(bit, []).append((cell, instance, key))
            for target, source in module.assigns:
                loads.setdefault(source, []).append(("assign", target, "A"))
            self.loads[module.name] = loads

    def pin_net(self, module, instance, pin, bit=None):
        if not hasattr(module, "by_name"):
            module.by_name = {name: (cell, pins) for cell, name, pins in module.instances}
        cell, pins = module.by_name[instance]
        bits = pins.get(pin)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        direction, high, low = self.modules[cell].ports[pin]
        position = high - bit if high >= low else bit - high
        return bits[position]

    def leads_to_scan(self, module, net, seen=None):
        key = (module.name, net)
        if key in self.scan_cache:
            return self.scan_cache[key]
        seen = seen or set()
        if key in seen:
            return False
        seen.add(key)
        result = net.startswith(SCAN_OUT + "[") and net.split("[")[0] in module.ports
        for cell, instance, pin in self.loads[module.name].get(net, []):
            if result:
                break
            kind = "assign" if cell == "assign" else cell_kind(cell, self.modules)
            if kind == "flop" and pin == "SI":
                result = True
            elif kind == "partition" and pin.startswith(SCAN_IN + "["):
                result = True
            elif kind == "assign":
                result = self.leads_to_scan(module, instance, seen)
            elif kind in ("buffer", "inverter") and pin == "A":
                output = self.pin_net(module, instance, "Y")
                result = output is not None and self.leads_to_scan(module, output, seen)
            elif kind == "latch" and pin == "D":
                output = self.pin_net(module, instance, "Q")
                result = output is not None and self.leads_to_scan(module, output, seen)
        self.scan_cache[key] = result
        return result

    def trace(self, module_name, start):
        """Follows one chain inside a module from the net start."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        elements = []
        inversions = 0
        latches = 0
        net = start
        visited = set()
        end = None
        problem = None
        while True:
            if net in visited:
                problem = "the chain closes on itself at net %s" % net
                break
            visited.add(net)
            steps = []
            if net.startswith(SCAN_OUT + "[") and net.split("[")[0] in module.ports:
                steps.append(("end", net, None))
            for cell, instance, pin in self.loads[module_name].get(net, []):
                kind = "assign" if cell == "assign" else cell_kind(cell, self.modules)
                if kind == "flop" and pin == "SI":
                    steps.append(("flop", instance, None))
                elif kind == "other scan flop" and pin == "SI":
                    steps.append(("unsupported", instance, cell))
                elif kind == "partition" and pin.startswith(SCAN_IN + "["):
                    steps.append(("partition", instance, (cell, pin)))
                elif kind == "assign" and self.leads_to_scan(module, instance):
                    steps.append(("assign", instance, None))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net(module, instance, "Y")
                    if output is not None and self.leads_to_scan(module, output):
                        steps.append((kind, instance, output))
                elif kind == "latch" and pin == "D":
                    output = self.pin_net(module, instance, "Q")
                    if output is not None and self.leads_to_scan(module, output):
                        steps.append(("latch", instance, output))
            if len(steps) == 0:
                problem = "the chain stops at net %s after %d flops" % (net, len(elements))
                break
            if len(steps) > 1:
                problem = "the chain forks at net %s into %s" % (net, ", ".join(s[1] for s in steps[:4]))
                break
            kind, instance, extra = steps[0]
            if kind == "end":
                end = net
                break
            if kind == "unsupported":
                problem = "%s (%s) is a scan flop of a kind the check does not model" % (instance, extra)
                break
            if kind == "flop":
                elements.append(instance)
                inversions += 1
                net = self.pin_net(module, instance, "QN")
                if net is None:
                    problem = "%s has no QN net" % instance
                    break
            elif kind == "partition":
                cell, pin = extra
                inner = self.trace(cell, pin)
                elements.extend("%s/%s" % (instance, flop) for flop in inner["flops"])
                inversions += inner["inversions"]
                latches += inner["latches"]
                if inner["problem"]:
                    problem = "in %s: %s" % (instance, inner["problem"])
                    break
                bit = int(inner["end"].split("[")[1].rstrip("]"))
                net = self.pin_net(module, instance, SCAN_OUT, bit)
                if net is None:
                    problem = "%s.%s is open" % (instance, inner["end"])
                    break
            elif kind == "assign":
                net = instance
            else:
                if kind == "inverter":
                    inversions += 1
                if kind == "latch":
                    latches += 1
                net = extra
        result = {"flops": elements, "inversions": inversions, "latches": latches,
                  "end": end, "problem": problem}
        self.cache[key] = result
        return result

    def all_scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        found = []
        for cell, instance, pins in module.instances:
            kind = cell_kind(cell, self.modules)
            if kind in ("flop", "other scan flop"):
                found.append(prefix + instance)
            elif kind == "partition":
                found.extend(self.all_scan_flops(cell, prefix + instance + "/"))
        return found


# CHAIN LISTINGS
def read_listing(summary_path, order_path, errors):
    chains = {}
    with open(summary_path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("chain") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("yes", "no"):
                errors.append("%s: cannot read the line '%s'" % (summary_path, line.rstrip()))
                continue
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                      "inverting": fields[3] == "yes", "order": []}
    with open(order_path) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append("%s: cannot read the line '%s'" % (order_path, line.rstrip()))
                continue
            index, position, name = int(fields[0]), int(fields[1]), fields[2].strip()
            if index not in chains:
                errors.append("%s: chain %d is not in %s" % (order_path, index, summary_path))
                continue
            if position != len(chains[index]["order"]):
                errors.append("%s: chain %d position %d is out of order" % (order_path, index, position))
            chains[index]["order"].append(name)
    return chains


# SIMULATION INPUTS
def rename_clashes(path, modules, copy):
    """Copy of a netlist whose instances no longer share a name with a net.

    Verilog keeps the instances and nets of a module in one name space, and
    the simulator refuses an instance named like a net, as some buffers of
    the layout are. The copy appends _cell to such instance names.
    """
    with open(path) as handle:
        text = handle.read()
    renamed = []
    for module in modules.values():
        if not re.search(r"^module\s+\\?" + re.escape(module.name) + r"\b", text, re.M):
            continue
        for cell, name, pins in module.instances:
            if name in module.declared:
                pattern = re.compile(r"^(\s*" + re.escape(cell) + r"\s+)(\\?)" + re.escape(name) + r"(\s*\()", re.M)
                text, count = pattern.subn(lambda match: match.group(1) + match.group(2) + name + "_cell"
                                          + (" " if match.group(2) else "") + match.group(3), text, count=1)
                if count:
                    renamed.append(name)
    if not renamed:
        return path, renamed
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, renamed


def write_cells(cells_dir, kit_dir, own_cells):
    os.makedirs(cells_dir, exist_ok=True)
    files = []
    sources = [os.path.join(kit_dir, name) for name in sorted(os.listdir(kit_dir))
               if name.endswith(".v") and any("_%s_RVT" % kind in name for kind in KIT_FILES)]
    if len(sources) != len(KIT_FILES):
        raise FileNotFoundError("expected %d cell model files of the kit in %s, found %d"
                                % (len(KIT_FILES), kit_dir, len(sources)))
    # Physical cells such as taps and fillers, as empty modules.
    physical = os.path.join(kit_dir, "empty.v")
    if not os.path.isfile(physical):
        raise FileNotFoundError("no %s" % physical)
    sources.extend([physical, own_cells])
    for source in sources:
        files.append(source)
        with open(source) as handle:
            text = handle.read()
        stem = os.path.splitext(os.path.basename(source))[0]
        for flavour in FLAVOURS:
            copy = os.path.join(cells_dir, "%s_%s.v" % (stem, flavour))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="MODULE:CHAINS:ORDER of a hardened level inside this one")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--own-cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True, help="command that builds WORK/files.f into BINARY")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--run-options", default="")
    arguments = parser.parse_args()

    level = arguments.level
    errors = []

    def finish(mismatches="unknown", flops=0, chains=0):
        status = "PASS" if not errors and mismatches == 0 else "FAIL"
        extra = ", %d errors" % len(errors) if errors else ""
        print("scan shift %s: %d chains, %d flops, %s mismatches%s: %s"
              % (level, chains, flops, mismatches, extra, status))
        sys.exit(0 if status == "PASS" else 1)

    inputs = arguments.netlist + [arguments.chains, arguments.order] + arguments.model
    for partition in arguments.partition:
        inputs.extend(partition.split(":")[1:])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            errors.append("missing input %s" % path)
            print("ERROR missing input %s" % path)
        finish()

    # TRACE
    started = time.time()
    modules = {}
    try:
        for path in arguments.netlist:
            read_netlist(path, modules)
    except (ValueError, IndexError) as problem:
        errors.append(str(problem))
        print("ERROR %s" % problem)
        finish()
    if level not in modules:
        errors.append("no module %s in the netlists" % level)
        print("ERROR no module %s in the netlists" % level)
        finish()
    try:
        design = Level(modules, level)
    except ValueError as problem:
        errors.append(str(problem))
        print("ERROR %s" % problem)
        finish()

    expected = read_listing(arguments.chains, arguments.order, errors)
    for partition in arguments.partition:
        module_name, summary, order = partition.split(":")
        inner = read_listing(summary, order, errors)
        instances = sorted((name for cell, name, pins in design.module.instances if cell == module_name),
                           key=lambda name: int(re.sub(r"\D", "", name) or 0))
        for instance in instances:
            number = int(re.search(r"(\d+)$", instance).group(1))
            for index, chain in inner.items():
                expected[number * len(inner) + index] = {
                    "clock": chain["clock"], "length": chain["length"], "inverting": chain["inverting"],
                    "order": ["%s/%s" % (instance, name) for name in chain["order"]]}

    port = design.module.ports.get(SCAN_IN)
    if port is None or port[1] is None:
        errors.append("%s has no %s bus" % (level, SCAN_IN))
        print("ERROR %s has no %s bus" % (level, SCAN_IN))
        finish()
    width = abs(port[1] - port[2]) + 1
    chained = set()
    lengths = []
    inverting = []
    for index in range(width):
        result = design.trace(level, "%s[%d]" % (SCAN_IN, index))
        flops = result["flops"]
        parity = result["inversions"] % 2 == 1
        listed = expected.get(index)
        complaint = []
        if result["problem"]:
            complaint.append(result["problem"])
        elif result["end"] != "%s[%d]" % (SCAN_OUT, index):
            complaint.append("scan_in[%d] reaches %s" % (index, result["end"]))
        if listed is None:
            complaint.append("no chain %d in the listing" % index)
        else:
            if len(flops) != listed["length"]:
                complaint.append("%d flops, listed %d" % (len(flops), listed["length"]))
            if not result["problem"] and parity != listed["inverting"]:
                complaint.append("inverting %s, listed %s" % ("yes" if parity else "no",
                                                              "yes" if listed["inverting"] else "no"))
            if flops != listed["order"]:
                for position, (found, wanted) in enumerate(zip(flops, listed["order"])):
                    if found != wanted:
                        complaint.append("position %d holds %s, listed %s" % (position, found, wanted))
                        break
                else:
                    if len(flops) == len(listed["order"]):
                        complaint.append("flop order differs from the listing")
        for flop in flops:
            if flop in chained:
                complaint.append("%s is on two chains" % flop)
            chained.add(flop)
        print("chain %3d: %4d flops, %d inversions, %d lockup latches%s"
              % (index, len(flops), result["inversions"], result["latches"],
                 ("  ERROR " + "; ".join(complaint)) if complaint else ""))
        errors.extend("chain %d: %s" % (index, text) for text in complaint)
        # A chain that could not be traced is simulated with its listed length
        # and inversion, so that the simulation still reports on it.
        if result["problem"] or result["end"] != "%s[%d]" % (SCAN_OUT, index):
            lengths.append(listed["length"] if listed else max(len(flops), 1))
            inverting.append(listed["inverting"] if listed else parity)
        else:
            lengths.append(len(flops))
            inverting.append(parity)
    extra_chains = sorted(set(expected) - set(range(width)))
    if extra_chains:
        errors.append("the listing has chains %s beyond %s" % (extra_chains, SCAN_IN))
    scan_flops = design.all_scan_flops(level)
    unchained = [flop for flop in scan_flops if flop not in chained]
    if unchained:
        errors.append("%d scan flops are on no chain, such as %s" % (len(unchained), ", ".join(unchained[:3])))
    print("trace: %d scan flops in the netlist, %d on chains, %.1f s"
          % (len(scan_flops), len(chained), time.time() - started))
    for error in errors:
        print("ERROR %s" % error)

    # BENCH
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    shifts = 2 * max(lengths) + 16
    with open(os.path.join(work, "chains.svh"), "w") as handle:
        handle.write("// Written by checks/scan_shift/scan_shift.py from %s.\n" % ", ".join(arguments.netlist))
        handle.write("localparam string LEVEL = \"%s\";\n" % level)
        handle.write("localparam int CHAINS = %d;\n" % width)
        handle.write("localparam int SHIFTS = %d;\n" % shifts)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(n) for n in lengths))
        handle.write("localparam bit INVERTING [CHAINS] = '{%s};\n"
                     % ", ".join("1'b1" if bit else "1'b0" for bit in inverting))
    try:
        cells = write_cells(os.path.join(work, "cells"), arguments.kit_cells, arguments.own_cells)
    except (FileNotFoundError, OSError) as problem:
        errors.append(str(problem))
        print("ERROR %s" % problem)
        finish(flops=sum(lengths), chains=width)
    netlists = []
    for number, path in enumerate(arguments.netlist):
        copy, renamed = rename_clashes(path, modules, os.path.join(work, "netlist%d.v" % number))
        if renamed:
            print("note: %d instances of %s share a name with a net, renamed in %s (such as %s)"
                  % (len(renamed), path, copy, ", ".join(renamed[:3])))
        netlists.append(copy)
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(work))
        if arguments.partition:
            handle.write("+define+SCAN_SHIFT_TOP\n")
        for path in cells + arguments.model + netlists + [arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # BUILD
    binary = arguments.binary
    if os.path.exists(binary):
        os.remove(binary)
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        code = subprocess.call(arguments.build, shell=True, stdout=log, stderr=subprocess.STDOUT)
    build_seconds = time.time() - started
    print("build: %.0f s, exit %d, log %s" % (build_seconds, code, os.path.join(work, "build.log")))
    if code != 0 or not os.path.isfile(binary):
        errors.append("the bench did not build")
        print("ERROR the bench did not build")
        finish(flops=sum(lengths), chains=width)

    # RUN
    started = time.time()
    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as log:
        code = subprocess.call("%s %s" % (shlex.quote(binary), arguments.run_options), shell=True,
                               stdout=log, stderr=subprocess.STDOUT)
    print("run: %.0f s, exit %d, log %s" % (time.time() - started, code, run_log))
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("MISMATCH") or line.startswith("SHIFT"):
            print(line)
    result = [line for line in lines if line.startswith("SHIFT RESULT")]
    if not result:
        errors.append("the bench gave no result")
        print("ERROR the bench gave no result")
        finish(flops=sum(lengths), chains=width)
    fields = dict(re.findall(r"(\w+)=(\d+)", result[-1]))
    mismatches = int(fields.get("mismatches", -1))
    compared = int(fields.get("compared", 0))
    if compared == 0 or mismatches < 0:
        errors.append("the bench compared no bit")
    if code != 0 and mismatches == 0:
        errors.append("the bench exited with %d" % code)
    finish(mismatches=mismatches, flops=sum(lengths), chains=width)


if __name__ == "__main__":
    main()
