#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGE_ORDER = ["north", "east", "south", "west"]
KEEPOUT_GAP = 1.0  # um

# DEF orientation as a map of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def points(tokens, count):
    """Reads COUNT points '( x y )' from the front of TOKENS."""
    found = []
    for _ in range(count):
        if len(tokens) < 4 or tokens[0] != "(" or tokens[3] != ")":
            raise DefError(f"expected a point at '{' '.join(tokens[:4])}'")
        found.append((int(tokens[1]), int(tokens[2])))
        del tokens[:4]
    return found


def parse_pin(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement '{text.strip()[:60]}' does not start with '- NAME'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    del tokens[:2]
    port = None
    while tokens:
        if tokens.pop(0) != "+":
            raise DefError(f"pin {pin['name']}: expected '+' before '{' '.join(tokens[:3])}'")
        keyword = tokens.pop(0)
        if keyword == "NET":
            tokens.pop(0)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens.pop(0)
        elif keyword == "USE":
            pin["use"] = tokens.pop(0)
        elif keyword == "PORT" or (keyword == "LAYER" and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "LAYER":
                tokens[:0] = ["+", "LAYER"]
        elif keyword == "LAYER":
            layer = tokens.pop(0)
            if tokens and tokens[0] == "MASK":
                del tokens[:2]
            (x1, y1), (x2, y2) = points(tokens, 2)
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"pin {pin['name']}: placement before any shape")
            (x, y), = points(tokens, 1)
            orient = tokens.pop(0)
            if orient not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation {orient}")
            port["place"] = (x, y, orient)
        else:
            raise DefError(f"pin {pin['name']}: unexpected '+ {keyword}'")
    return pin


def read_def(path):
    """Returns the distance unit, the die box, the pins and the placement blockages."""
    units = None
    die = None
    pins = []
    blockages = []
    declared = None
    section = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    if line.count("(") != 2:
                        raise DefError(f"{path}:{number}: the die is not a rectangle")
                    box = points(line.replace("(", " ( ").replace(")", " ) ").split()[1:-1], 2)
                    die = (*box[0], *box[1])
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                    if section == "PINS":
                        declared = int(words[1])
                elif words[0] == "SPECIALNETS" and pins:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement.strip():
                    raise DefError(f"{path}:{number}: unfinished statement in {section}")
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.rstrip().rstrip(";"), ""
            try:
                if section == "PINS":
                    pins.append(parse_pin(text))
                else:
                    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
                    if tokens[:3] == ["-", "PLACEMENT", "RECT"]:
                        (x1, y1), (x2, y2) = points(tokens[3:], 2)
                        blockages.append((x1, y1, x2, y2))
            except DefError as error:
                raise DefError(f"{path}:{number}: {error}") from None
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if section is not None:
        raise DefError(f"{path}: no END {section}")
    if not pins or len(pins) != declared:
        raise DefError(f"{path}: {len(pins)} pins read, {declared} declared")
    return units, die, pins, blockages


def locate(pin, die, blockages, units):
    """Returns the edge, the position of the pin's centre along it and the layer."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        raise DefError(f"pin {pin['name']}: expected one port with one shape")
    port = pin["ports"][0]
    if port["place"] is None:
        raise DefError(f"pin {pin['name']}: not placed")
    layer, *corners = port["shapes"][0]
    x, y, orient = port["place"]
    ends = [ORIENTATIONS[orient](dx, dy) for dx, dy in (corners[:2], corners[2:])]
    xs = sorted(x + dx for dx, _ in ends)
    ys = sorted(y + dy for _, dy in ends)
    centre = ((xs[0] + xs[1]) / 2, (ys[0] + ys[1]) / 2)

    faces = []
    die_x1, die_y1, die_x2, die_y2 = die
    if ys[1] == die_y2:
        faces.append(("north", centre[0]))
    if xs[1] == die_x2:
        faces.append(("east", centre[1]))
    if ys[0] == die_y1:
        faces.append(("south", centre[0]))
    if xs[0] == die_x1:
        faces.append(("west", centre[1]))
    if not faces:
        # The clock pins stand just outside the PLL keep-out, so a pin inside
        # the die is named by the keep-out face within KEEPOUT_GAP of it.
        gap = KEEPOUT_GAP * units
        for bx1, by1, bx2, by2 in blockages:
            beside_x = bx1 <= centre[0] <= bx2
            beside_y = by1 <= centre[1] <= by2
            if beside_y and 0 <= xs[0] - bx2 <= gap:
                faces.append(("keepout-east", centre[1]))
            elif beside_y and 0 <= bx1 - xs[1] <= gap:
                faces.append(("keepout-west", centre[1]))
            elif beside_x and 0 <= ys[0] - by2 <= gap:
                faces.append(("keepout-north", centre[0]))
            elif beside_x and 0 <= by1 - ys[1] <= gap:
                faces.append(("keepout-south", centre[0]))
    if len(faces) != 1:
        where = "no edge" if not faces else "more than one edge"
        raise DefError(f"pin {pin['name']} at ({centre[0]}, {centre[1]}) lies on {where}")
    return faces[0][0], faces[0][1], layer


def read_chains(path):
    rows = []
    with open(path) as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split()[:6] != ["chain", "clock", "length", "inverting", "scan_in", "scan_out"]:
        raise DefError(f"{path}: no chain table header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 6 or not fields[0].isdigit() or not fields[2].isdigit() \
                or fields[3] not in ("yes", "no"):
            raise DefError(f"{path}: unreadable chain line '{line.strip()}'")
        rows.append(fields[:6])
    if not rows:
        raise DefError(f"{path}: no chains")
    return rows


def port_pattern(pattern):
    """Port names match as in the timer: '*' and '?' are wildcards, brackets are part of a bus name."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def port_lists(text, directions):
    found = []
    for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", text):
        found += match.group(1).strip("{}").split()
    for command, direction in (("[all_inputs]", "INPUT"), ("[all_outputs]", "OUTPUT")):
        if command in text:
            found += [name for name, own in directions.items() if own == direction]
    return found


def read_clocks(path, directions):
    """The clock of each pin in one mode, from a hand-off constraints file."""
    names = list(directions)
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    clocks = {}
    timed = set()
    unclocked = {}

    def mark(patterns, label, table):
        for pattern in patterns:
            matched = [name for name in names if port_pattern(pattern).match(name)]
            if not matched:
                raise DefError(f"{path}: {pattern} matches no pin of the DEF")
            for name in matched:
                table.setdefault(name, [])
                if label not in table[name]:
                    table[name].append(label)

    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        name = re.search(r"-name\s+(\S+)", line)
        if command == "create_clock":
            mark(port_lists(line, directions), f"{name.group(1)} source", clocks)
        elif command == "create_generated_clock":
            target = re.sub(r"-source\s+\[[^\]]*\]", "", line)
            mark(port_lists(target, directions), f"{name.group(1)} generated", clocks)
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(\S+)", line)
            if clock is None:
                raise DefError(f"{path}: {command} without a clock")
            mark(port_lists(line, directions), clock.group(1), clocks)
        elif command == "set_case_analysis":
            mark(port_lists(line, directions), f"constant {words[1]}", unclocked)
        elif command in ("set_max_delay", "set_false_path") and "-from" in words:
            mark(port_lists(line.split("-to")[0], directions), "asynchronous", unclocked)
    for name in names:
        if name not in clocks and name in unclocked:
            clocks[name] = unclocked[name]
    return {name: ",".join(labels) for name, labels in clocks.items()}


def edge_key(edge):
    side = edge.split("-")[-1]
    return (edge.startswith("keepout"), EDGE_ORDER.index(side))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Pin order and scan chain table of a level, from its routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--chains", required=True, help="chain table of the scan stitch")
    parser.add_argument("--constraints", nargs="*", default=[], metavar="MODE=SDC",
                        help="hand-off constraints of each mode, for the clock of each pin")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    try:
        units, die, pins, blockages = read_def(args.def_file)
        table = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, position, layer = locate(pin, die, blockages, units)
            table.append((pin["name"], pin["direction"] or "-", edge, position / units, layer))
        chains = read_chains(args.chains)
        modes = []
        for item in args.constraints:
            mode, _, path = item.partition("=")
            modes.append((mode, read_clocks(path, {row[0]: row[1] for row in table})))
    except (DefError, OSError, ValueError) as error:
        sys.exit(f"pin_orders: {error}")
    except IndexError:
        sys.exit(f"pin_orders: {args.def_file}: a pin statement ends early")

    names = {row[0] for row in table}
    missing = [name for chain in chains for name in chain[4:6] if name not in names]
    if missing:
        sys.exit(f"pin_orders: chain pins not in the DEF: {' '.join(missing)}")

    table.sort(key=lambda row: (edge_key(row[2]), row[3], natural_key(row[0])))
    width = max(len(row[0]) for row in table)
    columns = [max(len("-"), *(len(clocks.get(row[0], "-")) for row in table), len(f"{mode} clock"))
               for mode, clocks in modes]
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {os.path.basename(args.def_file)}, die {(die[2] - die[0]) / units:.3f} x "
                  f"{(die[3] - die[1]) / units:.3f} um, in order along each edge.\n")
        out.write("# Position is the centre of the pin shape in um from the die's lower left corner:"
                  " x on north and south edges, y on east and west.\n")
        if modes:
            out.write("# The clock of each mode is the one that its constraints time the pin on.\n")
        heading = f"{'pin':<{width}}  {'direction':<9}  {'edge':<13}  {'order':>5}  {'position':>9}  {'layer':<5}"
        for (mode, _), column in zip(modes, columns):
            heading += f"  {mode + ' clock':<{column}}"
        out.write(heading.rstrip() + "\n")
        count = {}
        for name, direction, edge, position, layer in table:
            count[edge] = count.get(edge, 0) + 1
            line = f"{name:<{width}}  {direction:<9}  {edge:<13}  {count[edge]:>5}  {position:>9.3f}  {layer:<5}"
            for (mode, clocks), column in zip(modes, columns):
                line += f"  {clocks.get(name, '-'):<{column}}"
            out.write(line.rstrip() + "\n")
        out.write(f"\n# Scan chains of the scan stitch ({os.path.basename(args.chains)}).\n")
        out.write(f"{'chain':<5}  {'clock':<9}  {'length':>6}  {'inverting':<9}  {'scan_in':<13}  scan_out\n")
        for chain, clock, length, inverting, scan_in, scan_out in chains:
            out.write(f"{chain:<5}  {clock:<9}  {length:>6}  {inverting:<9}  {scan_in:<13}  {scan_out}\n")

    edges = {}
    for row in table:
        edges[row[2]] = edges.get(row[2], 0) + 1
    summary = ", ".join(f"{edges[edge]} {edge}" for edge in sorted(edges, key=edge_key))
    print(f"pin_orders: {len(table)} signal pins ({summary}), {len(chains)} chains, in {args.out}")


if __name__ == "__main__":
    main()
