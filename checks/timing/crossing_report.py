#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ERRORS = re.compile(r"^(Error|\[ERROR|ERROR)")
SECTIONS = ("summary.tsv", "tree.tsv", "crossings.tsv", "level_transfers.tsv")


class Broken(Exception):
    pass


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# SESSION
class Session:
    def __init__(self, folder, blocks):
        self.folder = Path(folder)
        self.name = self.folder.name
        if not self.folder.is_dir():
            raise Broken(f"no session {self.folder}")
        log = self.folder / "session.log"
        if not log.exists():
            raise Broken(f"{self.name}: no session.log")
        for line in log.read_text(errors="replace").splitlines():
            if ERRORS.match(line):
                raise Broken(f"{self.name}: {line.strip()}")
        if not (self.folder / "complete").exists():
            raise Broken(f"{self.name}: the session did not finish")
        mode, _, self.corner = (self.folder / "complete").read_text().strip().partition(" ")
        if mode != "func" or not self.corner:
            raise Broken(f"{self.name}: a {mode} session, not func")
        for name in SECTIONS:
            if not (self.folder / name).exists():
                raise Broken(f"{self.name}: no {name}")
        summary = dict(line.split("\t", 1) for line in self.lines("summary.tsv") if "\t" in line)
        if summary.get("blocks") != str(len(blocks)):
            raise Broken(f"{self.name}: {summary.get('blocks')} blocks read, {len(blocks)} expected")
        self.read_tree()

    def lines(self, name):
        return [line for line in (self.folder / name).read_text().splitlines() if line.strip()]

    def read_tree(self):
        self.parent = {}
        self.arrivals = {}
        self.sinks = {}
        for line in self.lines("tree.tsv"):
            fields = line.split("\t")
            if len(fields) < 3 or (len(fields) - 3) % 3:
                raise Broken(f"{self.name}: unparsed line in tree.tsv: {line}")
            kind, pin, parent = fields[:3]
            self.parent[pin] = None if parent == "-" else parent
            try:
                self.arrivals[pin] = {fields[i]: (float(fields[i + 1]), float(fields[i + 2]))
                                      for i in range(3, len(fields), 3)}
            except ValueError:
                raise Broken(f"{self.name}: unparsed line in tree.tsv: {line}") from None
            if kind in ("register", "macro"):
                self.sinks[pin.rsplit("/", 1)[0]] = pin
        if not self.sinks:
            raise Broken(f"{self.name}: the clock tree reaches no register")
        self.chains = {}

    def paths(self, name):
        rows = []
        for line in self.lines(name):
            fields = line.split("\t")
            if len(fields) != 7 or fields[0] not in ("setup", "hold"):
                raise Broken(f"{self.name}: unparsed line in {name}: {line}")
            try:
                slack = float(fields[6])
            except ValueError:
                raise Broken(f"{self.name}: unparsed line in {name}: {line}") from None
            rows.append({"check": fields[0], "start": fields[1], "end": fields[2], "clock_pin": fields[3],
                         "launch": fields[4], "capture": fields[5], "slack": slack})
        return rows

    # CLOCK ARRIVAL DIFFERENCE
    def chain(self, pin):
        if pin not in self.chains:
            found = []
            node = pin
            while node is not None:
                found.append(node)
                node = self.parent.get(node)
            self.chains[pin] = found
        return self.chains[pin]

    def shared_spread(self, first, second):
        ancestors = set(self.chain(first))
        for node in self.chain(second):
            if node in ancestors:
                spreads = [late - early for early, late in self.arrivals[node].values()]
                return min(spreads) if spreads else 0.0
        return 0.0

    def difference(self, launch_pin, launch, capture_pin, capture):
        for pin, clock in ((launch_pin, launch), (capture_pin, capture)):
            if clock not in self.arrivals[pin]:
                raise Broken(f"{self.name}: {clock} does not reach {pin} in the tree")
        launch_early, launch_late = self.arrivals[launch_pin][launch]
        capture_early, capture_late = self.arrivals[capture_pin][capture]
        shared = self.shared_spread(launch_pin, capture_pin)
        setup_view = capture_early - launch_late + shared
        hold_view = capture_late - launch_early - shared
        nominal = (capture_early + capture_late - launch_early - launch_late) / 2
        return max(abs(setup_view), abs(hold_view)), nominal


def region(pin, blocks):
    first = pin.split("/")[0]
    return first if first in blocks else "top"


def direction(launch_region, capture_region):
    if launch_region == capture_region:
        return "in top" if launch_region == "top" else "in port"
    if launch_region == "top":
        return "top to port"
    if capture_region == "top":
        return "port to top"
    return "port to port"


# ROWS
def collect(session, name, blocks, same_clock):
    """One row for each endpoint and pair of clocks, with its worst setup and hold path."""
    groups = {}
    for path in session.paths(name):
        if (path["launch"] == path["capture"]) != same_clock:
            continue
        key = (path["end"], path["launch"], path["capture"])
        groups.setdefault(key, {})[path["check"]] = path

    rows, pins = [], []
    for (end, launch, capture), found in groups.items():
        first = found.get("setup") or found["hold"]
        starts = {check: session.sinks.get(path["start"].rsplit("/", 1)[0]) for check, path in found.items()}
        capture_pin = first["clock_pin"]
        if None in starts.values() or capture_pin == "-":
            pins.append({"corner": session.corner, "launch": launch, "capture": capture,
                         "kind": "from an input" if None in starts.values() else "to an output",
                         "setup": found.get("setup", {}).get("slack"), "hold": found.get("hold", {}).get("slack")})
            continue
        if capture_pin not in session.arrivals:
            raise Broken(f"{session.name}: capture pin {capture_pin} is not in the tree")
        launch_pin = starts.get("setup") or starts["hold"]
        where = direction(region(launch_pin, blocks), region(capture_pin, blocks))
        if same_clock and where in ("in top", "in port"):
            if where == "in top":
                continue
            where = "port through top"
        differences = [session.difference(pin, launch, capture_pin, capture) for pin in set(starts.values())]
        difference, nominal = max(differences)
        hold_pin = starts.get("hold")
        rows.append({"corner": session.corner, "launch": launch, "capture": capture, "direction": where,
                     "end": end, "launch_register": launch_pin, "capture_register": capture_pin,
                     "difference": difference, "nominal": nominal,
                     "setup": found.get("setup", {}).get("slack"), "hold": found.get("hold", {}).get("slack"),
                     "hold_register": "=" if hold_pin in (None, launch_pin) else hold_pin})
    return rows, pins


def summarize(rows):
    groups = {}
    for row in rows:
        key = (row["launch"], row["capture"], row["direction"], row["corner"])
        group = groups.setdefault(key, {"endpoints": 0, "setup": None, "hold": None, "difference": 0.0})
        group["endpoints"] += 1
        for check in ("setup", "hold"):
            if row[check] is not None and (group[check] is None or row[check] < group[check][check]):
                group[check] = row
        group["difference"] = max(group["difference"], row["difference"])
    lines = []
    for key in sorted(groups):
        group = groups[key]
        setup, hold = group["setup"], group["hold"]
        launch_hold = hold and (hold["launch_register"] if hold["hold_register"] == "=" else hold["hold_register"])
        lines.append(list(key) + [group["endpoints"],
                     ps(setup and setup["setup"]), f"{setup['launch_register']} > {setup['end']}" if setup else "-",
                     ps(hold and hold["hold"]), f"{launch_hold} > {hold['end']}" if hold else "-",
                     ps(group["difference"])])
    return lines


COLUMNS = ["corner", "launch", "capture", "direction", "endpoint", "launch register", "capture register",
           "difference", "nominal", "setup", "hold", "hold launch register"]
KEYS = ["corner", "launch", "capture", "direction", "end", "launch_register", "capture_register",
        "difference", "nominal", "setup", "hold", "hold_register"]


def cells(row):
    return [ps(row[key]) if key in ("difference", "nominal", "setup", "hold") else row[key] for key in KEYS]


def order(row):
    return (row["corner"], row["launch"], row["capture"], row["direction"],
            row["setup"] if row["setup"] is not None else float("inf"), row["end"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+")
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    for path in (args.report, args.tsv):
        Path(path).unlink(missing_ok=True)
    blocks = set(args.blocks)
    crossings, transfers, pins = [], [], []
    corners = []
    try:
        for folder in args.sessions:
            session = Session(folder, blocks)
            if session.corner in corners:
                raise Broken(f"{session.name}: a second {session.corner} session")
            corners.append(session.corner)
            rows, found = collect(session, "crossings.tsv", blocks, same_clock=False)
            crossings += rows
            pins += found
            rows, found = collect(session, "level_transfers.tsv", blocks, same_clock=True)
            transfers += rows
            pins += found
        if not crossings:
            raise Broken("no crossing between clocks was found")
        if not transfers:
            raise Broken("no transfer between the levels was found")
    except (Broken, OSError) as problem:
        sys.exit(f"crossing report: FAIL {problem}")

    crossings.sort(key=order)
    transfers.sort(key=order)
    summary_header = ["launch", "capture", "direction", "corner", "endpoints", "worst setup", "path",
                      "worst hold", "path", "largest difference"]
    pin_groups = {}
    for row in pins:
        key = (row["corner"], row["launch"], row["capture"], row["kind"])
        group = pin_groups.setdefault(key, [0, None, None])
        group[0] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            if row[check] is not None and (group[index] is None or row[check] < group[index]):
                group[index] = row[check]

    text = [f"Crossing paths of the routed fcsa_top with its eight ports, flat, in func, at {' and '.join(corners)}",
            f"Sessions: {' '.join(args.sessions)}",
            "",
            "A row is the worst setup path into an endpoint for a pair of clocks, with the worst hold path into",
            "the same endpoint from the same clock. The difference is the clock arrival difference between the",
            "launch and capture registers, the larger of late launch against early capture and early launch",
            "against late capture, less the early-late spread at the last pin their trees share. Nominal is",
            "the difference of the means. Slack and times are in ps.",
            "",
            "Summary of crossings between clocks",
            "",
            table(summary_header, summarize(crossings)),
            "",
            "Summary of transfers in one clock between the levels",
            "",
            table(summary_header, summarize(transfers)),
            "",
            "Paths from the block's inputs or to its outputs, not between registers",
            "",
            table(["corner", "launch", "capture", "kind", "endpoints", "worst setup", "worst hold"],
                  [list(key) + [group[0], ps(group[1]), ps(group[2])] for key, group in sorted(pin_groups.items())]),
            "",
            f"Crossings between clocks ({len(crossings)} rows)",
            "",
            table(COLUMNS, [cells(row) for row in crossings]),
            "",
            f"Transfers in one clock between the levels ({len(transfers)} rows)",
            "",
            table(COLUMNS, [cells(row) for row in transfers])]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(text) + "\n")
    with open(args.tsv, "w") as out:
        out.write("\t".join(["table"] + [c.replace(" ", "_") for c in COLUMNS]) + "\n")
        for name, rows in (("crossing", crossings), ("same_clock", transfers)):
            for row in rows:
                out.write("\t".join([name] + [str(c) for c in cells(row)]) + "\n")
    worst = min((row["setup"] for row in crossings if row["setup"] is not None), default=None)
    print(f"crossing report: {len(crossings)} crossing rows and {len(transfers)} same-clock rows at "
          f"{' and '.join(corners)}, worst crossing setup {ps(worst)} ps, in {args.report}")


if __name__ == "__main__":
    main()
