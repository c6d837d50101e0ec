#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FAMILIES = ("CLK_LINK", "CLK_FAB", "CLK_SYS")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")
UNKNOWN_CELL = [
    re.compile(r"(\S+) is neither a module nor a library cell"),
    re.compile(r"module (\S+) not found"),
]
ERRORS = re.compile(r"^(Error|\[ERROR|ERROR)")


class Broken(Exception):
    pass


def family(clock):
    for name in FAMILIES:
        if clock.startswith(name):
            return name
    return None


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return f"{value:.1f}"


# Failures keep two decimals, so that a figure just over its limit does not
# read as equal to it.
def exact(value):
    return f"{value:.2f}"


# SESSION RESULTS
class Session:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.name = self.folder.name
        log = self.folder / "session.log"
        if not log.exists():
            raise Broken(f"{self.name}: no session log in {self.folder}")
        for line in log.read_text(errors="replace").splitlines():
            if ERRORS.match(line):
                raise Broken(f"{self.name}: {line.strip()}")
            for pattern in UNKNOWN_CELL:
                match = pattern.search(line)
                if match and not PHYSICAL.match(match.group(1)):
                    raise Broken(f"{self.name}: cell {match.group(1)} has no timing view")
        if not (self.folder / "complete").exists():
            raise Broken(f"{self.name}: the session did not finish (see {log})")
        self.summary = {}
        for line in self.read("summary.tsv"):
            key, _, value = line.partition("\t")
            self.summary[key] = value
        for key in ("worst_setup", "worst_hold", "blocks", "unannotated"):
            if key not in self.summary:
                raise Broken(f"{self.name}: summary has no {key}")
        if int(self.summary["unannotated"]) > 0:
            raise Broken(f"{self.name}: {self.summary['unannotated']} driven nets have no parasitics")

    def read(self, name):
        path = self.folder / name
        if not path.exists():
            raise Broken(f"{self.name}: no {name}")
        return [line for line in path.read_text().splitlines() if line.strip()]

    def paths(self, name):
        rows = []
        for line in self.read(name):
            fields = line.split("\t")
            if len(fields) != 7:
                raise Broken(f"{self.name}: unparsed line in {name}: {line}")
            check, start, end, clock_pin, launch, capture, slack = fields
            rows.append({"check": check, "start": start, "end": end, "clock_pin": clock_pin,
                         "launch": launch, "capture": capture, "slack": float(slack)})
        return rows


def region(pin, blocks, level="top"):
    first = pin.split("/")[0]
    return first if first in blocks else level


# CLOCK TREE
class Tree:
    def __init__(self, session):
        self.parent = {}
        self.arrivals = {}
        self.kind = {}
        for line in session.read("tree.tsv"):
            fields = line.split("\t")
            if len(fields) < 3 or (len(fields) - 3) % 3:
                raise Broken(f"{session.name}: unparsed line in tree.tsv: {line}")
            kind, pin, parent = fields[:3]
            self.kind[pin] = kind
            self.parent[pin] = None if parent == "-" else parent
            self.arrivals[pin] = {fields[i]: (float(fields[i + 1]), float(fields[i + 2]))
                                  for i in range(3, len(fields), 3)}
        # A clock can't arrive before the pin that feeds it. A timer that
        # starts a generated clock at its gate without the source latency
        # (OpenSTA at a clock gate with a tied enable) fails here.
        for pin, parent in self.parent.items():
            if parent is None or not self.arrivals[pin] or not self.arrivals.get(parent):
                continue
            arrival = min(early for early, late in self.arrivals[pin].values())
            source = min(early for early, late in self.arrivals[parent].values())
            if arrival < source - 1.0:
                clocks = " ".join(sorted(self.arrivals[pin]))
                raise Broken(f"{session.name}: {clocks} at {pin} arrives {ps(source - arrival)} ps before "
                             f"its source pin {parent}")
        self.registers = [pin for pin, kind in self.kind.items() if kind == "register"]
        if not self.registers:
            raise Broken(f"{session.name}: the clock tree reaches no register")
        self.by_instance = {pin.rsplit("/", 1)[0]: pin for pin in self.registers}
        self.chains = {}

    def root(self, pin):
        while self.parent.get(pin):
            pin = self.parent[pin]
        return pin

    def chain(self, pin):
        if pin not in self.chains:
            found = []
            node = pin
            while node is not None:
                found.append(node)
                node = self.parent.get(node)
            self.chains[pin] = found
        return self.chains[pin]

    def common_spread(self, first, second):
        ancestors = set(self.chain(first))
        for node in self.chain(second):
            if node in ancestors:
                spreads = [late - early for early, late in self.arrivals[node].values()]
                return min(spreads) if spreads else 0.0
        return 0.0

    def difference(self, launch_pin, launch, capture_pin, capture):
        # Late launch against early capture, and early launch against late
        # capture, each less the pessimism of the shared part of the tree.
        launch_early, launch_late = self.arrivals[launch_pin][launch]
        capture_early, capture_late = self.arrivals[capture_pin][capture]
        shared = self.common_spread(launch_pin, capture_pin)
        setup_view = capture_early - launch_late + shared
        hold_view = capture_late - launch_early - shared
        nominal = (capture_early + capture_late - launch_early - launch_late) / 2
        return max(abs(setup_view), abs(hold_view)), nominal


def scope(launch_region, capture_region, blocks):
    if launch_region == capture_region:
        return "in port" if launch_region in blocks else launch_region
    if launch_region not in blocks:
        return "top to port"
    if capture_region not in blocks:
        return "port to top"
    return "port to port"


# FLAT TIMING
def flat(args):
    rows = []
    boundary = []
    lines = []
    failures = []
    for folder in args.sessions:
        session = Session(folder)
        if int(session.summary["blocks"]) != len(args.blocks):
            raise Broken(f"{session.name}: {session.summary['blocks']} blocks read, {len(args.blocks)} expected")
        for check in ("setup", "hold"):
            worst = float(session.summary[f"worst_{check}"])
            paths = [p for p in session.paths("boundary.tsv") if p["check"] == check]
            crossing = min((p["slack"] for p in paths), default=None)
            if int(session.summary["blocks"]) and crossing is None:
                raise Broken(f"{session.name}: no {check} path crosses a block boundary")
            rows.append([session.name, check, ps(worst), "-" if crossing is None else ps(crossing), len(paths)])
            if worst < args.limit:
                failures.append(f"{check} {exact(worst)} ps in {session.name}")
            for path in sorted(paths, key=lambda p: p["slack"])[:args.paths]:
                boundary.append([session.name, check, ps(path["slack"]), path["launch"], path["capture"],
                                 path["start"], path["end"]])
    lines.append("Worst slack (ps)\n")
    lines.append(table(["session", "check", "worst", "worst across a boundary", "boundary endpoints"], rows))
    if boundary:
        lines.append("\nWorst paths across a block boundary\n")
        lines.append(table(["session", "check", "slack", "launch", "capture", "from", "to"], boundary))
    worst_setup = min(float(r[2]) for r in rows if r[1] == "setup")
    worst_hold = min(float(r[2]) for r in rows if r[1] == "hold")
    verdict = "FAIL" if failures else "PASS"
    summary = (f"flat timing: {verdict} worst setup {ps(worst_setup)} ps, worst hold {ps(worst_hold)} ps "
               f"over {len(args.sessions)} sessions, limit {ps(args.limit)} ps")
    if failures:
        summary += " (" + "; ".join(failures[:4]) + ")"
    return summary, lines, bool(failures)


# CROSSINGS
def crossings(args):
    groups = {}
    for folder in args.sessions:
        session = Session(folder)
        tree = Tree(session)
        blocks = set(args.blocks)

        for line in session.read("launchers.tsv"):
            fields = line.split("\t")
            if len(fields) != 5:
                raise Broken(f"{session.name}: unparsed line in launchers.tsv: {line}")
            end, capture_pin, capture, launch, launch_pin = fields
            if capture_pin not in tree.arrivals or capture not in tree.arrivals[capture_pin]:
                raise Broken(f"{session.name}: {capture} does not reach {capture_pin} in the tree")
            difference, nominal = tree.difference(launch_pin, launch, capture_pin, capture)
            key = (session.name, launch, capture,
                   scope(region(launch_pin, blocks, args.level), region(capture_pin, blocks, args.level), blocks))
            group = groups.setdefault(key, {"endpoints": set(), "difference": 0.0, "nominal": 0.0,
                                            "pair": ("-", "-"), "setup": None, "hold": None})
            group["endpoints"].add(end)
            if difference >= group["difference"]:
                group["difference"] = difference
                group["nominal"] = nominal
                group["pair"] = (launch_pin, capture_pin)

        for name in ("crossings.tsv", "boundary.tsv"):
            for path in session.paths(name):
                start = tree.by_instance.get(path["start"].rsplit("/", 1)[0])
                if start is None or path["clock_pin"] == "-":
                    continue
                launch_region = region(start, blocks, args.level)
                capture_region = region(path["clock_pin"], blocks, args.level)
                if path["launch"] == path["capture"] and launch_region == capture_region:
                    continue
                key = (session.name, path["launch"], path["capture"], scope(launch_region, capture_region, blocks))
                group = groups.get(key)
                if group is None:
                    raise Broken(f"{session.name}: path {path['start']} to {path['end']} has no launcher row")
                worst = group[path["check"]]
                group[path["check"]] = path["slack"] if worst is None else min(worst, path["slack"])

    if not groups:
        raise Broken("no crossing was found")
    # A transfer in one clock between a top and a port register is no
    # crossing between domains: it is held to the skew limit across the
    # hierarchy, by the same measure as skew (the difference of the mean
    # arrivals), in a table of its own.
    crossing_keys = sorted(key for key in groups if key[1] != key[2])
    same_keys = sorted(key for key in groups if key[1] == key[2])
    if not crossing_keys:
        raise Broken("no crossing between clock domains was found")
    rows = []
    same_rows = []
    failures = []
    for key in crossing_keys + same_keys:
        group = groups[key]
        session, launch, capture, where = key
        row = [session, launch, capture, where, len(group["endpoints"]), ps(group["difference"]),
               ps(group["nominal"]), "-" if group["setup"] is None else ps(group["setup"]),
               "-" if group["hold"] is None else ps(group["hold"])]
        if launch != capture:
            rows.append(row)
            if group["difference"] > args.limit:
                failures.append((group["difference"], f"{launch} to {capture} ({where}, {session}) {exact(group['difference'])} ps"))
        else:
            same_rows.append(row)
            if abs(group["nominal"]) > args.hierarchy_skew:
                failures.append((abs(group["nominal"]), f"{launch} within the clock ({where}, {session}) "
                                 f"{exact(abs(group['nominal']))} ps of mean arrival"))
    header = ["session", "launch", "capture", "where", "endpoints", "difference", "nominal",
              "worst setup", "worst hold"]
    lines = ["Clock arrival difference at the launch and capture registers of every crossing between "
             f"clock domains (ps), limit {ps(args.limit)}\n",
             table(header, rows)]
    if same_rows:
        lines += ["\nTransfers in one clock between top and port registers (ps): the difference of the mean "
                  f"arrivals (nominal) is held to the skew limit across the hierarchy, {ps(args.hierarchy_skew)}; "
                  "the difference with the clock paths' spread is shown beside it\n",
                  table(header, same_rows)]
    lines += ["\nPairs behind the largest difference\n",
              table(["session", "launch", "capture", "where", "launch register", "capture register"],
                    [list(key) + list(groups[key]["pair"]) for key in crossing_keys + same_keys])]
    worst = max((groups[key] for key in crossing_keys), key=lambda g: g["difference"])
    verdict = "FAIL" if failures else "PASS"
    summary = (f"crossings: {verdict} {len(crossing_keys)} clock pairs between domains, "
               f"{sum(len(groups[key]['endpoints']) for key in crossing_keys)} endpoints, "
               f"largest arrival difference {ps(worst['difference'])} ps, limit {ps(args.limit)} ps")
    if same_keys:
        same_worst = max(abs(groups[key]["nominal"]) for key in same_keys)
        summary += (f"; {len(same_keys)} transfers in one clock between the levels, largest mean difference "
                    f"{ps(same_worst)} ps, limit {ps(args.hierarchy_skew)} ps")
    if failures:
        summary += " (" + "; ".join(text for _, text in sorted(failures, reverse=True)[:3]) + ")"
    return summary, lines, bool(failures)


# SKEW AND INSERTION
def skew(args):
    limits = {"CLK_LINK": args.insertion_link, "CLK_FAB": args.insertion_divided, "CLK_SYS": args.insertion_divided}
    lines = []
    failures = []
    notes = []
    insertion_rows, skew_rows, spread_rows = [], [], []
    blocks = set(args.blocks)
    for folder in args.sessions:
        session = Session(folder)
        tree = Tree(session)
        clocks = {}
        for pin in tree.registers:
            root = tree.root(pin)
            start = max(late for early, late in tree.arrivals[root].values()) if tree.arrivals[root] else 0.0
            for clock, (early, late) in tree.arrivals[pin].items():
                if family(clock) is None:
                    continue
                clocks.setdefault(clock, []).append((region(pin, blocks, args.level), late - start, (early + late) / 2, pin))
        if not clocks:
            raise Broken(f"{session.name}: no register of a functional clock")

        for clock in sorted(clocks):
            sinks = clocks[clock]
            deepest = max(sinks, key=lambda s: s[1])
            limit = limits[family(clock)] if args.insertion else None
            insertion_rows.append([session.name, clock, len(sinks), ps(deepest[1]),
                                   "-" if limit is None else ps(limit), deepest[3]])
            if limit is not None and deepest[1] > limit:
                failures.append(f"{clock} insertion {exact(deepest[1])} ps in {session.name}")

            regions = sorted({s[0] for s in sinks})
            for where in regions:
                group = [s for s in sinks if s[0] == where]
                earliest = min(group, key=lambda s: s[2])
                latest = max(group, key=lambda s: s[2])
                spread = latest[2] - earliest[2]
                inside = where in blocks or not blocks
                limit = args.port_skew if inside else None
                skew_rows.append([session.name, clock, where, len(group), ps(spread),
                                  "-" if limit is None else ps(limit), earliest[3], latest[3]])
                if limit is not None and spread > limit:
                    failures.append(f"{clock} skew {exact(spread)} ps in {where}, {session.name}")
                if inside and spread > args.port_skew_plan:
                    notes.append(f"{clock} in {where} ({session.name}) is over the planned {ps(args.port_skew_plan)} ps")
            if blocks:
                earliest = min(sinks, key=lambda s: s[2])
                latest = max(sinks, key=lambda s: s[2])
                spread = latest[2] - earliest[2]
                skew_rows.append([session.name, clock, "all levels", len(sinks), ps(spread), ps(args.hierarchy_skew),
                                  earliest[3], latest[3]])
                if spread > args.hierarchy_skew:
                    failures.append(f"{clock} skew {exact(spread)} ps across the levels, {session.name}")

        # Arrival at each block's clock pins, taken at the first cell inside.
        if blocks:
            entries = {}
            for pin, parent in tree.parent.items():
                if parent is None or tree.kind[pin] == "root":
                    continue
                inside = region(pin, blocks)
                if inside not in blocks or region(parent, blocks) == inside:
                    continue
                for clock, (early, late) in tree.arrivals[pin].items():
                    key = (clock, inside)
                    mid = (early + late) / 2
                    entries[key] = min(entries.get(key, mid), mid)
            for clock in sorted({c for c, _ in entries}):
                values = {where: entries[(clock, where)] for c, where in entries if c == clock}
                spread = max(values.values()) - min(values.values())
                spread_rows.append([session.name, clock, len(values), ps(min(values.values())),
                                    ps(max(values.values())), ps(spread), ps(args.pin_spread_plan)])
                if len(values) != len(blocks):
                    failures.append(f"{clock} reaches {len(values)} of {len(blocks)} blocks in {session.name}")
                if spread > args.pin_spread_plan:
                    notes.append(f"{clock} at the block pins ({session.name}) is over the planned "
                                 f"{ps(args.pin_spread_plan)} ps")

    lines.append("Insertion delay from the clock pin to the registers, late arrival (ps)\n")
    lines.append(table(["session", "clock", "registers", "insertion", "limit", "deepest register"], insertion_rows))
    lines.append("\nSkew, the range of the mean of early and late arrival (ps)\n")
    lines.append(table(["session", "clock", "where", "registers", "skew", "limit", "earliest register",
                        "latest register"], skew_rows))
    if spread_rows:
        lines.append("\nArrival at the blocks' clock pins (ps)\n")
        lines.append(table(["session", "clock", "blocks", "earliest", "latest", "spread", "plan"], spread_rows))
    if notes:
        lines.append("\nOver plan, within the limits\n")
        lines += [f"* {note}" for note in notes]
    verdict = "FAIL" if failures else "PASS"
    worst_skew = max(float(r[4]) for r in skew_rows)
    worst_insertion = max(float(r[3]) for r in insertion_rows)
    summary = (f"skew: {verdict} largest insertion {ps(worst_insertion)} ps, largest skew {ps(worst_skew)} ps, "
               f"{len(notes)} over plan")
    if failures:
        summary += " (" + "; ".join(failures[:3]) + ")"
    return summary, lines, bool(failures)


# FORWARDED CLOCKS
# A clock that leaves the block on an output must stay within the limit of
# its master's mean arrival at the level's own registers, from which the
# budgets of the interfaces that it clocks count.
def forwarded(args):
    rows = []
    failures = []
    for folder in args.sessions:
        session = Session(folder)
        tree = Tree(session)
        found = {}
        for pin, kind in tree.kind.items():
            if kind == "port":
                found[pin] = tree.arrivals[pin]
        for name in args.ports:
            if name not in found:
                raise Broken(f"{session.name}: no forwarded clock at output {name}")
            for clock, (early, late) in found[name].items():
                master = family(clock)
                if master is None:
                    raise Broken(f"{session.name}: {clock} at {name} belongs to no functional clock")
                arrivals = [(tree.arrivals[pin][master][0] + tree.arrivals[pin][master][1]) / 2
                            for pin in tree.registers
                            if master in tree.arrivals[pin] and region(pin, args.blocks, args.level) == args.level]
                if not arrivals:
                    raise Broken(f"{session.name}: no register of {master} at {args.level}")
                mean = sum(arrivals) / len(arrivals)
                difference = (early + late) / 2 - mean
                rows.append([session.name, name, clock, ps((early + late) / 2), master, str(len(arrivals)),
                             ps(mean), ps(difference), ps(args.limit)])
                if abs(difference) > args.limit:
                    failures.append(f"{name} {exact(difference)} ps from {master} in {session.name}")
    lines = ["Forwarded clock at its output against its master's mean register arrival (ps)\n",
             table(["session", "output", "clock", "arrival", "master", "registers", "mean", "difference",
                    "limit"], rows)]
    worst = max(abs(float(row[7])) for row in rows)
    verdict = "FAIL" if failures else "PASS"
    summary = (f"forwarded clocks: {verdict} {len(rows)} outputs, largest difference {ps(worst)} ps, "
               f"limit {ps(args.limit)} ps")
    if failures:
        summary += " (" + "; ".join(failures[:3]) + ")"
    return summary, lines, bool(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("flat", "crossings", "skew", "forwarded"))
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--level", default="fcsa_top")
    parser.add_argument("--limit", type=float, default=0.0)
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--insertion", action="store_true")
    parser.add_argument("--insertion-link", type=float, default=595.0)
    parser.add_argument("--insertion-divided", type=float, default=714.0)
    parser.add_argument("--port-skew", type=float, default=80.0)
    parser.add_argument("--port-skew-plan", type=float, default=60.0)
    parser.add_argument("--hierarchy-skew", type=float, default=100.0)
    parser.add_argument("--pin-spread-plan", type=float, default=30.0)
    parser.add_argument("--ports", nargs="*", default=[])
    args = parser.parse_args()

    try:
        summary, lines, failed = {"flat": flat, "crossings": crossings, "skew": skew, "forwarded": forwarded}[args.check](args)
    except (Broken, OSError, ValueError, KeyError) as problem:
        summary = f"{args.check}: FAIL could not be judged: {problem}"
        lines, failed = [], True
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(summary + "\n\n" + "\n".join(lines) + "\n")
    print(summary)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
