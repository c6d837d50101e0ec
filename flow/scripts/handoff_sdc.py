#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"

# The hand-off constraints describe the routed level, after its tree and
# outside the step that writes its timing views.
CONDITIONS = {
    "[info exists ::clock_tree_built] && $::clock_tree_built": True,
    "![info exists ::clock_tree_built] || !$::clock_tree_built": False,
    "![info exists ::writing_views] || !$::writing_views": True,
    "[info exists ::writing_views] && $::writing_views": False,
}

COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_timing_derate",
    "set_case_analysis", "set_logic_dc", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_fanout", "set_max_transition",
    "set_max_capacitance",
}

WIDTH = 110


class Unresolved(Exception):
    pass


# STATEMENTS
def balanced(text):
    depth = {"{": 0, "[": 0}
    closing = {"}": "{", "]": "["}
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in depth:
            depth[char] += 1
        elif char in closing:
            depth[closing[char]] -= 1
    return depth["{"] == 0 and depth["["] == 0


def statements(lines, origin):
    """Yields (line number, text) for each comment, blank line and command."""
    buffer = []
    start = 0
    for number, line in enumerate(lines, 1):
        if not buffer:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                yield number, stripped
                continue
            start = number
        buffer.append(line.rstrip())
        text = "\n".join(buffer)
        if text.endswith("\\") or not balanced(text):
            continue
        buffer = []
        yield start, text.strip()
    if buffer:
        raise Unresolved(f"{origin}:{start}: statement does not end")


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unresolved(f"unbalanced braces in '{text[:60]}'")


def split_if(text, where):
    match = re.match(r"if\s*\{", text)
    condition_end = closing_brace(text, match.end() - 1)
    condition = " ".join(text[match.end():condition_end].split())
    rest = text[condition_end + 1:].lstrip()
    if not rest.startswith("{"):
        raise Unresolved(f"{where}: if without a body")
    body_end = closing_brace(rest, 0)
    if rest[body_end + 1:].strip():
        raise Unresolved(f"{where}: if with an else branch")
    if condition not in CONDITIONS:
        raise Unresolved(f"{where}: unknown condition '{condition}'")
    return CONDITIONS[condition], rest[1:body_end]


def dedent(body):
    lines = body.split("\n")
    indents = [len(line) - len(line.lstrip()) for line in lines if line.strip()]
    cut = min(indents, default=0)
    return [line[cut:] for line in lines]


# SUBSTITUTION
def substitute(text, variables, where):
    """Replaces every variable outside braces by its value."""
    result = []
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "{" and not text.startswith("{*}$", index):
            depth += 1
        elif char == "}":
            depth -= 1
        if depth == 0 and (char == "$" or text.startswith("{*}$", index)):
            expand = text.startswith("{*}", index)
            match = re.compile(r"(?:\{\*\})?\$(:*\w+)").match(text, index)
            if match is None:
                raise Unresolved(f"{where}: a '$' that names no variable")
            name = match.group(1)
            if name not in variables:
                raise Unresolved(f"{where}: variable {name} is not set in this file")
            words, value = variables[name]
            result.append(words if expand else value)
            index = match.end()
            continue
        result.append(char)
        index += 1
    return "".join(result)


def arithmetic(text, where):
    def evaluate(match):
        expression = match.group(1).strip()
        if not re.fullmatch(r"[0-9.+\-*/() ]+", expression):
            raise Unresolved(f"{where}: expression '{expression}' is not plain arithmetic")
        return f"{eval(expression):g}"
    return re.sub(r"\[expr\s*\{([^{}\[\]]*)\}\]", evaluate, text)


def units(text):
    """Words at the top level, each bracketed or braced group kept whole."""
    found = []
    depth = 0
    current = ""
    for char in " ".join(text.replace("\\\n", " ").split()):
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char == " " and depth == 0:
            found.append(current)
            current = ""
        else:
            current += char
    return found + [current]


def tidy(text):
    """The command on one line, or wrapped between its words at WIDTH characters."""
    lines = []
    line = ""
    for unit in units(text):
        for word in ([unit] if len(unit) < WIDTH - 4 else unit.split(" ")):
            if line and len(line) + 1 + len(word) > WIDTH - 2:
                lines.append(line + " \\")
                line = "  " + word
            else:
                line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


# GENERATOR
class Generator:
    def __init__(self, origin, references):
        self.origin = origin
        self.references = references
        self.variables = {}
        self.used = set()
        self.output = []

    def run(self, lines):
        for number, text in statements(lines, self.origin):
            self.statement(number, text)

    def statement(self, number, text):
        where = f"{self.origin}:{number}"
        if not text or text.startswith("#"):
            self.output.append(text)
            return
        command = text.split()[0]
        if command == "source":
            if text.split()[1:] != [SIGNOFF_HELPER]:
                raise Unresolved(f"{where}: sources a file other than the sign-off helper")
            return
        if command == "if":
            taken, body = split_if(text, where)
            if taken:
                for inner, line in statements(dedent(body), self.origin):
                    self.statement(number + inner, line)
            return
        if command == "set":
            self.assign(text, where)
            return
        if command not in COMMANDS:
            raise Unresolved(f"{where}: {command} is no SDC command")
        text = arithmetic(substitute(text, self.variables, where), where)
        if "[at_mean_arrival" in text or "[mean_clock_arrival" in text:
            raise Unresolved(f"{where}: the helper is called inside a command")
        self.output.append(tidy(text))

    def assign(self, text, where):
        match = re.fullmatch(r"set\s+(\w+)\s+(.*)", text, re.S)
        if match is None:
            raise Unresolved(f"{where}: unreadable set")
        name, value = match.group(1), match.group(2).strip()
        helper = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
        if helper:
            clock = helper.group(1)
            if clock not in self.references:
                raise Unresolved(f"{where}: no reference register for {clock}")
            words = f"-clock {clock} -reference_pin [get_pins {{{self.references[clock]['pin']}}}]"
            self.variables[name] = (words, "{" + words + "}")
            self.used.add(clock)
            return
        if not (value.startswith("[") and value.endswith("]")) and not re.fullmatch(r"-?[0-9.]+", value):
            raise Unresolved(f"{where}: {name} is set to '{value[:40]}', neither a number nor a command")
        value = substitute(value, self.variables, where)
        self.variables[name] = (value, value)


# REFERENCE REGISTERS
def read_sessions(folders):
    """{clock: {corner: {pin: latency}}} and {clock: {corner: (count, mean, chosen)}}."""
    latencies = {}
    helper = {}
    for folder in folders:
        folder = Path(folder)
        if not (folder / "complete").exists():
            raise Unresolved(f"{folder}: the session did not finish")
        corner = (folder / "complete").read_text().split()[0]
        for name in ("latency.tsv", "means.tsv"):
            if not (folder / name).exists():
                raise Unresolved(f"{folder}: no {name}")
        for line in (folder / "latency.tsv").read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 3:
                raise Unresolved(f"{folder}: unparsed line in latency.tsv: {line}")
            latencies.setdefault(fields[0], {}).setdefault(corner, {})[fields[1]] = float(fields[2])
        for line in (folder / "means.tsv").read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 4:
                raise Unresolved(f"{folder}: unparsed line in means.tsv: {line}")
            helper.setdefault(fields[0], {})[corner] = (int(fields[1]), float(fields[2]), fields[3])
    return latencies, helper


def choose(latencies, helper):
    """The register nearest the mean at every corner, as the helper picks it with several corners loaded."""
    chosen = {}
    for clock, corners in sorted(helper.items()):
        if set(corners) != set(latencies.get(clock, {})):
            raise Unresolved(f"{clock}: no register latency at {' '.join(sorted(corners))}")
        means = {}
        for corner, (count, mean, _) in corners.items():
            pins = latencies[clock][corner]
            own = sum(pins.values()) / len(pins)
            if len(pins) != count or abs(own - mean) > 0.01:
                raise Unresolved(f"{clock} at {corner}: {len(pins)} registers with mean {own:.3f} ps, "
                                 f"the helper counts {count} with mean {mean:.3f} ps")
            means[corner] = own
        common = set.intersection(*(set(latencies[clock][corner]) for corner in corners))
        ranked = sorted((max(abs(latencies[clock][corner][pin] - means[corner]) for corner in corners), pin)
                        for pin in common)
        if not ranked:
            raise Unresolved(f"{clock}: no register is timed at every corner")
        offset, pin = ranked[0]
        chosen[clock] = {"pin": pin, "offset": offset, "means": means,
                         "helper": {corner: corners[corner][2] for corner in corners}}
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--sessions", nargs="*", default=[],
                        help="timer sessions with the register latencies of the clocks that budgets count from")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    origin = args.sdc
    try:
        lines = Path(args.sdc).read_text().splitlines()
        references = choose(*read_sessions(args.sessions)) if args.sessions else {}
        generator = Generator(origin, references)
        generator.run(lines)
    except (Unresolved, OSError, ValueError) as problem:
        sys.exit(f"handoff_sdc: {problem}")

    header = [f"# Generated by flow/scripts/handoff_sdc.py from {origin},",
              f"# for the routed {args.level} after its clock tree. It reads alone: the budgets count",
              "# from the registers below, each the one nearest its clock's mean arrival at every corner."]
    for clock in sorted(generator.used):
        reference = references[clock]
        means = ", ".join(f"{reference['means'][corner]:.1f} ps at {corner}" for corner in sorted(reference["means"]))
        header.append(f"#   {clock}: {reference['pin']} (mean {means}, this register within "
                      f"{reference['offset']:.1f} ps)")
    # Blank lines left by the variables and conditions are dropped.
    body = []
    for line in generator.output:
        if not line and (not body or not body[-1] or body[-1].startswith("#")):
            continue
        body.append(line)
    Path(args.out).write_text("\n".join(header + [""] + body) + "\n")
    print(f"handoff_sdc: {args.out} from {origin}, {len(generator.used)} reference registers")


if __name__ == "__main__":
    main()
