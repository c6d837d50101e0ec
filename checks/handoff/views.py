#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path


class Broken(Exception):
    pass


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|\\\n|[^\s(){};:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse_liberty(path):
    words = list(tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise Broken(f"{path}: ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            raise Broken(f"{path}: expected '{expected}' at '{word}' (token {position})")
        position += 1
        return word

    def arguments():
        take("(")
        found = []
        while words[position] != ")":
            word = take()
            if word != ",":
                found.append(word.strip('"'))
        take(")")
        return found

    def group(kind, args):
        node = Group(kind, args)
        take("{")
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = take()
                take(";")
                node.attributes[name] = value.strip('"')
            elif words[position] == "(":
                args = arguments()
                if words[position] == "{":
                    node.groups.append(group(name, args))
                else:
                    if words[position] == ";":
                        take(";")
                    node.attributes[name] = args
            else:
                raise Broken(f"{path}: unreadable statement at '{name}'")
        take("}")
        return node

    name = take()
    if name != "library":
        raise Broken(f"{path}: no library group")
    library = group(name, arguments())
    return library


def numbers(text):
    return [float(value) for value in ",".join(text).replace(" ", "").split(",") if value]


class Lookup:
    """A table of a timing group, on its template's axes."""

    def __init__(self, group, templates, where):
        values = group.attributes.get("values")
        if values is None:
            raise Broken(f"{where}: table without values")
        rows = [numbers([row]) for row in values]
        self.axes = []
        if group.args and group.args[0] != "scalar":
            template = templates.get(group.args[0])
            if template is None:
                raise Broken(f"{where}: unknown template {group.args[0]}")
            for index in (1, 2):
                variable = template.attributes.get(f"variable_{index}")
                axis = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
                if variable is not None:
                    self.axes.append((variable, numbers(axis)))
        self.values = rows if len(self.axes) == 2 else [value for row in rows for value in row]
        lengths = [len(axis) for _, axis in self.axes]
        shape = [len(self.values), len(self.values[0])] if len(self.axes) == 2 else [len(self.values)]
        if self.axes and shape != lengths:
            raise Broken(f"{where}: table of {shape} values on axes of {lengths}")

    def at(self, point):
        if not self.axes:
            return self.values[0]
        entries = self.interpolate(self.axes[0][1], point[self.axes[0][0]], self.values)
        if len(self.axes) == 1:
            return entries
        return self.interpolate(self.axes[1][1], point[self.axes[1][0]], entries)

    @staticmethod
    def interpolate(axis, value, entries):
        if len(axis) == 1:
            return entries[0]
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        share = (value - axis[index]) / (axis[index + 1] - axis[index])
        low, high = entries[index], entries[index + 1]
        if isinstance(low, list):
            return [a + (b - a) * share for a, b in zip(low, high)]
        return low + (high - low) * share


def liberty_arcs(path, cell_name):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Broken(f"{path}: no cell {cell_name}")
    arcs = {}
    for pin in cells[0].find("pin") + [p for bus in cells[0].find("bus") for p in bus.find("pin")]:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "-")
            # The writer puts the early arcs in groups with an sdf_cond.
            if "sdf_cond" in timing.attributes:
                kind += " early"
            for lookup in timing.groups:
                if lookup.kind in ("cell_rise", "cell_fall"):
                    key = (pin.args[0], related, kind, lookup.kind)
                    arcs[key] = Lookup(lookup, templates, f"{path}: {pin.args[0]} {kind}")
    return library, arcs


# Clock to output is compared at points inside every corner's tables, and
# the latency is given at an ideal edge and at the sign-off limit of a
# clock pin's slew on ASAP7.
POINTS = [{"input_net_transition": 0.0, "total_output_net_capacitance": 10.0},
          {"input_net_transition": 40.0, "total_output_net_capacitance": 20.0},
          {"input_net_transition": 80.0, "total_output_net_capacitance": 40.0}]
LATENCY_SLEWS = (0.0, 60.0)


def liberty(args):
    order = ["fast", "typical", "slow"]
    views = {}
    for corner, path in (("fast", args.fast), ("typical", args.typical), ("slow", args.slow)):
        library, arcs = liberty_arcs(path, args.cell)
        views[corner] = (library, arcs)
    lines = []
    failures = []

    outputs = sorted(key for key in views["slow"][1] if key[2].split()[0] in ("rising_edge", "falling_edge"))
    if not outputs:
        raise Broken(f"{args.slow}: no clock-to-output arc")
    compared = 0
    out_of_order = 0
    for key in outputs:
        for corner in ("fast", "typical"):
            if key not in views[corner][1]:
                raise Broken(f"{corner} view has no arc {' '.join(key)}")
        for point in POINTS:
            values = [views[corner][1][key].at(point) for corner in order]
            compared += 1
            if not values[0] < values[1] < values[2]:
                out_of_order += 1
                failures.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]}): FF {values[0]:.1f}, TT {values[1]:.1f}, "
                                f"SS {values[2]:.1f} ps at {point['input_net_transition']:g} ps, "
                                f"{point['total_output_net_capacitance']:g} fF")

    latency_rows = []
    clocks = sorted({key[0] for key in views["slow"][1] if key[2] == "max_clock_tree_path"})
    if not clocks:
        failures.append("no clock latency (max_clock_tree_path) in the slow view")
    for clock in clocks:
        for corner in reversed(order):
            arcs = views[corner][1]
            row = [clock, corner]
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key = (clock, "-", kind, "cell_rise")
                if key not in arcs:
                    failures.append(f"{corner} view has no {kind} at {clock}")
                    row += ["-"] * len(LATENCY_SLEWS)
                    continue
                row += [f"{arcs[key].at({'input_net_transition': slew}):.1f}" for slew in LATENCY_SLEWS]
            latency_rows.append(row)
        fast = views["fast"][1].get((clock, "-", "max_clock_tree_path", "cell_rise"))
        slow = views["slow"][1].get((clock, "-", "max_clock_tree_path", "cell_rise"))
        if fast and slow and not fast.at({"input_net_transition": 0.0}) < slow.at({"input_net_transition": 0.0}):
            failures.append(f"latency at {clock} is not smaller at FF than at SS")

    header = ["clock pin", "corner"] + [f"{kind} at {slew:g} ps" for kind in ("min", "max") for slew in LATENCY_SLEWS]
    latency_text = [f"Clock latency of {args.cell} from each clock pin to its registers, rising edge, in ps,",
                    "from the min_clock_tree_path and max_clock_tree_path arcs of each corner's Liberty view,",
                    "at the input transition given in each column.",
                    "", table(header, latency_rows)]
    if args.latency:
        Path(args.latency).write_text("\n".join(latency_text) + "\n")
    lines += latency_text
    lines += ["", f"Clock to output: {len(outputs)} arcs compared at {len(POINTS)} points each, "
              f"{out_of_order} out of order"]
    lines += [f"* {failure}" for failure in failures[:50]]
    verdict = "FAIL" if failures else "PASS"
    summary = (f"liberty: {verdict} {args.cell}, clock to output FF < TT < SS on {compared - out_of_order} of "
               f"{compared} comparisons, latency of {len(clocks)} clock pins at three corners")
    if failures:
        summary += f" ({failures[0]})"
    return summary, lines, bool(failures)


# LEF
def lef(args):
    text = Path(args.lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(args.cell)}\b(.*?)^END {re.escape(args.cell)}\b", text, re.S | re.M)
    if macro is None:
        raise Broken(f"{args.lef}: no MACRO {args.cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body, re.M)
    if size is None:
        raise Broken(f"{args.lef}: {args.cell} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    failures = []
    pins = re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M)
    if not pins:
        raise Broken(f"{args.lef}: {args.cell} has no pins")
    edges = {}
    for name, pin in pins:
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if not rects:
            failures.append(f"pin {name} has no shape")
            continue
        for layer, *box in rects:
            x1, y1, x2, y2 = map(float, box)
            touching = [edge for edge, on in (("west", x1 <= 0), ("east", x2 >= width),
                                              ("south", y1 <= 0), ("north", y2 >= height)) if on]
            if len(touching) != 1:
                failures.append(f"pin {name} on {layer} at ({x1}, {y1}) lies on no single edge")
            else:
                edges[touching[0]] = edges.get(touching[0], 0) + 1
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)*)", obstruction.group(1)):
            blocked[layer] = [tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects)]
    for layer in args.layers:
        boxes = blocked.get(layer, [])
        if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in boxes):
            failures.append(f"no obstruction over the whole block on {layer}")
    signal = sum(edges.values())
    lines = [f"{args.cell}: {width} x {height} um, {signal} signal pin shapes "
             f"({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}), "
             f"obstructions on {' '.join(sorted(blocked))}"]
    lines += [f"* {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    summary = (f"lef: {verdict} {args.cell}, {signal} signal pins on the edges, "
               f"whole-block obstructions on {' '.join(args.layers)} checked")
    if failures:
        summary += f" ({failures[0]}; {len(failures)} faults)"
    return summary, lines, bool(failures)


# GDS
def gds(args):
    import klayout.db as db

    block = db.Layout()
    block.read(args.block)
    top = db.Layout()
    top.read(args.top)
    failures = []

    source = block.cell(args.cell)
    if source is None:
        raise Broken(f"{args.block}: no cell {args.cell}")
    merged = top.cell(args.cell)
    if merged is None:
        raise Broken(f"{args.top}: no cell {args.cell}")
    top_cells = list(top.top_cells())
    if len(top_cells) != 1:
        raise Broken(f"{args.top}: {len(top_cells)} top cells")
    placements = sum(1 for instance in top_cells[0].each_inst() if instance.cell_index == merged.cell_index())
    if placements != args.instances:
        failures.append(f"{args.cell} is placed {placements} times at the top, {args.instances} expected")

    def shapes(layout, cell):
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            texts = [shape.to_s() for shape in cell.shapes(index).each()]
            if texts:
                found[(info.layer, info.datatype)] = texts
        return found

    # The block's own shapes must match exactly. Its library cells may hold
    # a shape twice at the top, where the merge took them from the kit and
    # from the block's GDS alike, which leaves the geometry as it was.
    wanted = shapes(block, source)
    got = shapes(top, merged)
    if not wanted:
        raise Broken(f"{args.block}: {args.cell} has no shapes of its own")
    differ = sorted(layer for layer in set(wanted) | set(got)
                    if sorted(wanted.get(layer, [])) != sorted(got.get(layer, [])))
    if differ:
        layer = differ[0]
        failures.append(f"{args.cell} at the top has {len(got.get(layer, []))} shapes of its own on "
                        f"{layer[0]}/{layer[1]}, its GDS {len(wanted.get(layer, []))} ({len(differ)} layers differ)")
    children = {block.cell(index).name for index in source.each_child_cell()}
    top_children = {top.cell(index).name for index in merged.each_child_cell()}
    if children != top_children:
        failures.append(f"{args.cell} at the top uses {len(top_children)} cells, its GDS {len(children)}")
    doubled = []
    for name in sorted(children & top_children):
        own = {layer: set(texts) for layer, texts in shapes(block, block.cell(name)).items()}
        copy = shapes(top, top.cell(name))
        if own != {layer: set(texts) for layer, texts in copy.items()}:
            failures.append(f"library cell {name} differs at the top")
        elif sum(map(len, copy.values())) > sum(map(len, own.values())):
            doubled.append(name)
    if merged.bbox() != source.bbox():
        failures.append(f"{args.cell} at the top spans {merged.bbox()}, its own GDS {source.bbox()}")

    count = sum(map(len, wanted.values()))
    lines = [f"{args.cell}: {count} shapes of its own on {len(wanted)} layers and {len(children)} library cells "
             f"in its GDS, placed {placements} times at the top"]
    if doubled:
        lines.append(f"{len(doubled)} library cells hold some shapes twice at the top (first {doubled[0]}), "
                     "with the same geometry")
    lines += [f"* {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    summary = (f"gds: {verdict} {Path(args.top).name} holds {placements} placements of {args.cell}, "
               f"{count} shapes of its own and {len(children)} library cells compared with {Path(args.block).name}")
    if doubled:
        summary += f", {len(doubled)} library cells with shapes twice"
    if failures:
        summary += f" ({failures[0]})"
    return summary, lines, bool(failures)


# CONSTRAINTS
# The timer names each file that it reads. Any other line while the
# constraints are read is a fault.
READ = re.compile(r"^read \S+ generated-by: ")


def session_lines(folder):
    folder = Path(folder)
    log = folder / "session.log"
    if not log.exists():
        raise Broken(f"{folder.name}: no session.log")
    lines = log.read_text(errors="replace").splitlines()
    if "BEGIN read_sdc" not in lines:
        raise Broken(f"{folder.name}: the constraints were never read")
    start = lines.index("BEGIN read_sdc")
    if "END read_sdc" not in lines[start:]:
        raise Broken(f"{folder.name}: the session stopped while reading the constraints")
    end = start + lines[start:].index("END read_sdc")
    return lines, lines[start + 1:end]


def sdc(args):
    lines, reading = session_lines(args.session)
    _, reference_reading = session_lines(args.reference)
    failures = [f"while reading: {line.strip()}" for line in reading if line.strip() and not READ.match(line)]
    failures += [line.strip() for line in lines if line.startswith("ERROR") and line not in reading]
    folders = {"hand-off": Path(args.session), "sign-off": Path(args.reference)}
    results = {}
    for name, folder in folders.items():
        if not (folder / "complete").exists():
            if name == "sign-off":
                raise Broken(f"{folder.name}: the session did not finish")
            failures.append(f"{folder.name}: the session did not finish")
            return sdc_verdict(args, failures, [])
        summary = dict(line.split("\t", 1) for line in (folder / "summary.tsv").read_text().splitlines() if "\t" in line)
        unconstrained = [line for line in (folder / "unconstrained.txt").read_text().splitlines() if line.strip()]
        results[name] = (summary, unconstrained)
    new = [line for line in results["hand-off"][1] if line not in set(results["sign-off"][1])]
    if new:
        failures.append(f"{len(new)} unconstrained endpoint lines that the sign-off constraints do not have: "
                        + "; ".join(new[:3]))
    try:
        slack = {name: {check: float(summary[f"worst_{check}"]) for check in ("setup", "hold")}
                 for name, (summary, _) in results.items()}
    except (KeyError, ValueError) as problem:
        raise Broken(f"summary without worst slack ({problem})") from None
    report = [f"{Path(args.sdc).name}: {len(failures)} faults, "
              f"{len(results['hand-off'][1])} unconstrained endpoint lines (sign-off file {len(results['sign-off'][1])}), "
              f"worst setup {slack['hand-off']['setup']:.1f} ps (sign-off file {slack['sign-off']['setup']:.1f}), "
              f"worst hold {slack['hand-off']['hold']:.1f} ps (sign-off file {slack['sign-off']['hold']:.1f})"]
    return sdc_verdict(args, failures, report)


def sdc_verdict(args, failures, report):
    report = report + [f"* {failure}" for failure in failures]
    if failures:
        return f"sdc: FAIL {Path(args.sdc).name}: {failures[0]} ({len(failures)} faults)", report, True
    return f"sdc: PASS {report[0]}", report, False


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="check", required=True)
    command = commands.add_parser("liberty")
    command.add_argument("--cell", required=True)
    command.add_argument("--slow", required=True)
    command.add_argument("--typical", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--latency")
    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("--cell", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command = commands.add_parser("gds")
    command.add_argument("top")
    command.add_argument("--block", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--instances", type=int, required=True)
    command = commands.add_parser("sdc")
    command.add_argument("sdc")
    command.add_argument("--session", required=True, help="session that read the hand-off file")
    command.add_argument("--reference", required=True, help="session that read the sign-off file")
    for command in commands.choices.values():
        command.add_argument("--report")
    args = parser.parse_args()

    try:
        summary, lines, failed = {"liberty": liberty, "lef": lef, "gds": gds, "sdc": sdc}[args.check](args)
    except (Broken, OSError, ValueError, IndexError, KeyError) as problem:
        summary = f"{args.check}: FAIL could not be judged: {problem}"
        lines, failed = [], True
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(summary + "\n\n" + "\n".join(lines) + "\n")
    print(summary)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
