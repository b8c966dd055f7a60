#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LEVELS = (
    ("daf_lane", "Lane", ("u_lane0", "u_lane1", "u_lane2", "u_lane3")),
    ("daf_assoc", "Association", ("u_assoc",)),
)
MODES = {"func": "functional", "shift": "scan shift"}
CORNERS = ("SS", "FF")
COLUMNS = ["mode", "corner", "instance", "port", "direction", "setup_slack_ps", "hold_slack_ps"]

# Ports that may go without a budget, each with the command that must then name it in that mode's
# constraints. The flat timing leaves clock pins out, so core_clk appears only if that changes.
UNBUDGETED = {"core_clk": "create_clock", "scan_en": "set_case_analysis"}

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
DELAY_MENTION = re.compile(r"(?<!\w)set_(input|output)_delay(?!\w)")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
MEAN_REGISTER = "mean register"


class CannotRun(Exception):
    pass


class Fail(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    return path


# TCL READING
# The commands in a piece of text split at semicolons, or None while a brace, bracket or quote is open.
def split_commands(text):
    parts, start, braces, brackets, quoted = [], 0, 0, 0, False
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{" and not quoted:
            braces += 1
        elif char == "}" and not quoted:
            braces -= 1
        elif braces == 0 and char == '"':
            quoted = not quoted
        elif braces == 0 and char == "[":
            brackets += 1
        elif braces == 0 and char == "]":
            brackets -= 1
        elif char == ";" and braces == 0 and brackets == 0 and not quoted:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    if braces or brackets or quoted:
        return None
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip() and not part.strip().startswith("#")]


# Whole commands with the line each starts on; a braced body may run over several lines.
def commands(path):
    pending, first = "", 0
    for number, line in enumerate(open(need(path)).read().split("\n"), 1):
        if not pending:
            if not line.strip() or line.strip().startswith("#"):
                continue
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        found = split_commands(pending)
        if found is None:
            pending += "\n"
            continue
        for command in found:
            yield f"{path} line {first}", command
        pending = ""
    if pending:
        raise CannotRun(f"{path} line {first}: unbalanced braces, brackets or quotes")


def tcl_words(text, where):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        expand = text.startswith("{*}", index) and index + 3 < len(text) and not text[index + 3].isspace()
        if expand:
            index += 3
        start = index
        if text[index] == "{":
            depth = 0
            while True:
                if index >= len(text):
                    raise CannotRun(f"{where}: unbalanced braces in '{text}'")
                if text[index] == "\\":
                    index += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
        elif text[index] == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
            index += 1
        else:
            depth = 0
            while index < len(text) and (depth or not text[index].isspace()):
                if text[index] == "\\":
                    index += 2
                    continue
                depth += {"[": 1, "]": -1}.get(text[index], 0)
                index += 1
        if index > len(text) or (index < len(text) and not text[index].isspace()):
            raise CannotRun(f"{where}: cannot split '{text}' into words")
        words.append((expand, text[start:index]))
    return words


def literal(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


# PORT PATTERNS
# Brackets are literal in a port pattern, as the timer reads it, so qry_tag[*] takes every bit.
def pattern_regex(pattern, where):
    parts, index = [], 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\":
            if index + 1 >= len(pattern):
                raise CannotRun(f"{where}: port pattern '{pattern}' ends in a backslash")
            parts.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        index += 1
    return re.compile("".join(parts) + "$")


# A pattern naming a bus takes all its bits, as it does in the timer.
def matches(expressions, port):
    base = re.sub(r"\[\d+\]$", "", port)
    return any(expression.match(port) or expression.match(base) for expression in expressions)


# CONSTRAINTS
class Group:
    def __init__(self, name, patterns, where):
        self.name = name
        self.patterns = patterns
        self.where = where
        self.expressions = [pattern_regex(pattern, where) for pattern in patterns]
        self.direction = None
        self.budgets = {}
        self.ports = []


class Constraints:
    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.groups = {}
        self.clocks = []
        self.held = {"create_clock": set(), "set_case_analysis": set()}
        for where, command in commands(path):
            self.read(where, command)

    def get_ports(self, text, where):
        words = tcl_words(text[1:-1], where)
        if words[0] != (False, "get_ports") or len(words) != 2 or words[1][0]:
            return None
        patterns = literal(words[1][1]).split()
        if not patterns or any(pattern[0] in "-[" or "$" in pattern for pattern in patterns):
            raise CannotRun(f"{where}: cannot read the port list '{text}'")
        return patterns

    def read(self, where, command):
        words = tcl_words(command, where)
        name = words[0][1]
        if name in DELAY_COMMANDS and not words[0][0]:
            self.delay(where, command, words)
            return
        if DELAY_MENTION.search(command):
            raise CannotRun(f"{where}: cannot read a port budget set inside '{name}'")
        if name == "set" and len(words) == 3:
            value = words[2][1]
            if words[2][0]:
                self.variables[words[1][1]] = ("other", value)
            elif value.startswith("[at_mean_arrival "):
                inner = tcl_words(value[1:-1], where)
                if len(inner) != 2 or inner[1][0] or not re.match(r"\w+$", inner[1][1]):
                    raise CannotRun(f"{where}: cannot read '{value}'")
                self.variables[words[1][1]] = ("clock", inner[1][1])
            elif value.startswith("[get_ports"):
                patterns = self.get_ports(value, where)
                if patterns is None:
                    raise CannotRun(f"{where}: cannot read '{value}'")
                self.variables[words[1][1]] = ("ports", patterns)
            else:
                self.variables[words[1][1]] = ("other", value)
        elif name in self.held:
            if name == "create_clock":
                names = [words[index + 1][1] for index in range(1, len(words) - 1) if words[index][1] == "-name"]
                self.clocks += names
            for expand, word in words[1:]:
                if not expand and word.startswith("[get_ports"):
                    patterns = self.get_ports(word, where)
                    if patterns is None:
                        raise CannotRun(f"{where}: cannot read '{word}'")
                    self.held[name].update(patterns)

    # The words of one delay command, with {*} expansions spread out and port lists resolved.
    def tokens(self, where, words):
        found = []
        for expand, word in words:
            if expand:
                if word.startswith("$"):
                    kind, value = self.variables.get(word[1:], (None, None))
                    if kind != "clock":
                        raise CannotRun(f"{where}: cannot expand {word}, which is not set from at_mean_arrival")
                    found += [("word", "-clock"), ("word", value), ("word", "-reference_pin"),
                              ("word", MEAN_REGISTER)]
                elif word.startswith("{"):
                    found += self.tokens(where, tcl_words(literal(word), where))
                else:
                    raise CannotRun(f"{where}: cannot expand {word}")
            elif word.startswith("$"):
                kind, value = self.variables.get(word[1:], (None, None))
                if kind != "ports":
                    raise CannotRun(f"{where}: {word} is not a port list set from get_ports")
                found.append(("ports", (word[1:], value)))
            elif word.startswith("["):
                patterns = self.get_ports(word, where)
                if patterns is not None:
                    found.append(("ports", (" ".join(patterns), patterns)))
                    continue
                inner = tcl_words(word[1:-1], where)
                if inner[0] != (False, "get_clocks") or len(inner) != 2 or inner[1][0]:
                    raise CannotRun(f"{where}: cannot read {word}")
                found.append(("word", literal(inner[1][1])))
            else:
                found.append(("word", literal(word)))
        return found

    def delay(self, where, command, words):
        tokens = self.tokens(where, words[1:])
        sides, clock, reference, value, target = [], None, None, None, None
        index = 0
        while index < len(tokens):
            kind, text = tokens[index]
            if kind == "ports":
                if target:
                    raise CannotRun(f"{where}: more than one port list in '{command}'")
                target = text
            elif text in ("-max", "-min"):
                sides.append(text[1:])
            elif text in ("-clock", "-reference_pin"):
                if index + 1 >= len(tokens) or tokens[index + 1][0] != "word":
                    raise CannotRun(f"{where}: {text} has no value in '{command}'")
                if text == "-clock":
                    clock = tokens[index + 1][1]
                else:
                    reference = tokens[index + 1][1]
                index += 1
            elif NUMBER.match(text) and value is None:
                value = float(text)
            else:
                raise CannotRun(f"{where}: cannot read '{text}' in '{command}'")
            index += 1
        if value is None or clock is None or target is None:
            raise CannotRun(f"{where}: '{command}' lacks a delay, a clock or a port list")

        name, patterns = target
        group = self.groups.get(name)
        if group is None:
            group = self.groups[name] = Group(name, patterns, where)
        elif group.patterns != patterns:
            raise Fail(f"{where}: group {name} names other ports than at {group.where}")
        direction = "input" if words[0][1] == "set_input_delay" else "output"
        if group.direction not in (None, direction):
            raise Fail(f"{where}: group {name} has both input and output delays")
        group.direction = direction
        for side in sides or ["max", "min"]:
            if side in group.budgets:
                raise Fail(f"{where}: group {name} gets a second -{side} budget (first at {group.budgets[side][3]})")
            group.budgets[side] = (value, clock, reference, where)


# FLAT TIMING PORTS
def slack(text, where):
    if text == "INF":
        return None
    if not NUMBER.match(text):
        raise CannotRun(f"{where}: cannot read slack '{text}'")
    return float(text)


def read_ports(path):
    instances = {instance for _, _, names in LEVELS for instance in names}
    rows = {}
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != COLUMNS:
            raise CannotRun(f"{path} line 1: the columns are not {','.join(COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            where = f"{path} line {number}"
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            mode, corner, instance, port, direction, setup, hold = fields
            if mode not in MODES or corner not in CORNERS or instance not in instances:
                raise CannotRun(f"{where}: unknown mode, corner or instance '{mode},{corner},{instance}'")
            if direction not in ("input", "output") or not re.match(r"\w+(\[\d+\])?$", port):
                raise CannotRun(f"{where}: cannot read port '{port}' of direction '{direction}'")
            key = (mode, corner, instance, port)
            if key in rows:
                raise CannotRun(f"{where}: {port} of {instance} appears twice in {mode} {corner}")
            rows[key] = (direction, slack(setup, where), slack(hold, where))

    # Every instance of a level must list the same ports in every mode and corner.
    ports = {}
    for level, _, names in LEVELS:
        reference = None
        for instance in names:
            for mode in MODES:
                for corner in CORNERS:
                    found = {key[3]: rows[key][0] for key in rows if key[:3] == (mode, corner, instance)}
                    if not found:
                        raise CannotRun(f"{path}: no {mode} {corner} rows for {instance}")
                    if reference is None:
                        reference = found
                    elif found != reference:
                        odd = sorted(set(found.items()) ^ set(reference.items()))[0][0]
                        raise CannotRun(f"{path}: {instance} {mode} {corner} differs from {names[0]} at port {odd}")
        ports[level] = reference
    return rows, ports


# MATCHING
def assign(level, mode, constraints, ports):
    owner = {}
    for group in constraints.groups.values():
        group.ports = [port for port in ports if matches(group.expressions, port)]
        if not group.ports:
            raise Fail(f"{group.where}: group {group.name} matches no port of {level} in the flat timing")
        for pattern, expression in zip(group.patterns, group.expressions):
            if not any(matches([expression], port) for port in ports):
                raise Fail(f"{group.where}: {pattern} in group {group.name} matches no port of {level}")
        for port in group.ports:
            if port in owner:
                raise Fail(f"{group.where}: {port} is in group {group.name} and in {owner[port].name}")
            if ports[port] != group.direction:
                raise Fail(f"{group.where}: {port} is an {ports[port]}, but group {group.name} has {group.direction} delays")
            owner[port] = group
    for port in ports:
        if port in owner:
            continue
        command = UNBUDGETED.get(port)
        if command is None:
            raise Fail(f"{constraints.path}: {level} port {port} is in no group of the {mode} mode")
        if not any(matches([pattern_regex(pattern, constraints.path)], port) for pattern in constraints.held[command]):
            raise Fail(f"{constraints.path}: {port} has no budget, and no {command} names it")
    return owner


# TABLES
def number(value):
    return f"{value:,g}"


def budget(group, main_clock):
    if group is None:
        return "none"
    cells = []
    clocks = set()
    for side in ("max", "min"):
        entry = group.budgets.get(side)
        if entry is None:
            cells.append("none")
            continue
        cells.append(number(entry[0]))
        clocks.add((entry[1], entry[2]))
    text = " / ".join(cells)
    for clock, reference in sorted(clocks, key=str):
        if clock != main_clock or reference != MEAN_REGISTER:
            start = "mean register" if reference == MEAN_REGISTER else "edge" if reference is None else reference
            text += f" ({clock} {start})"
    return text


def worst(rows, mode, corner, instance, ports, column):
    values = [rows[(mode, corner, instance, port)][column] for port in ports]
    values = [value for value in values if value is not None]
    return min(values) if values else None


def slack_cell(rows, mode, instance, ports):
    cells = []
    for corner, column in (("SS", 1), ("FF", 2)):
        value = worst(rows, mode, corner, instance, ports, column)
        cells.append("untimed" if value is None else f"{value:+,.1f}")
    return " / ".join(cells)


def list_table(caption, header, body, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def level_tables(level, title, instances, run, rows, ports, constraints):
    owners = {mode: assign(level, mode, constraints[mode], ports) for mode in MODES}
    main_clock = {mode: (constraints[mode].clocks or [None])[0] for mode in MODES}

    # One row for each pair of groups that share ports, in the order of the functional constraints.
    # A port that one mode leaves without a budget (UNBUDGETED) pairs with None there.
    pairs = {}
    for port in ports:
        key = (owners["func"].get(port), owners["shift"].get(port))
        if key != (None, None):
            pairs.setdefault(key, []).append(port)
    order = {mode: list(constraints[mode].groups.values()) + [None] for mode in MODES}
    keys = sorted(pairs, key=lambda pair: (order["func"].index(pair[0]), order["shift"].index(pair[1])))
    split = {func for func, _ in keys if func and sum(1 for other, _ in keys if other is func) > 1}

    budgets, shift_slack = [], []
    for func, shift in keys:
        members = pairs[(func, shift)]
        label = f"`{(func or shift).name}`"
        if func is None:
            label += " (shift mode)"
        elif func in split:
            label += f" (shift `{shift.name}`)" if shift else " (no shift budget)"
        budgets.append([label, (func or shift).direction, f"{len(members):,}", budget(func, main_clock["func"]),
                        budget(shift, main_clock["shift"])]
                       + [slack_cell(rows, "func", instance, members) for instance in instances])
        shift_slack.append([label] + [slack_cell(rows, "shift", instance, members) for instance in instances])

    header = [f"{instance}, {run}" for instance in instances]
    return [
        list_table(f"{title} (`{level}`): budgets in ps, and worst flat slack in the {MODES['func']} mode",
                   ["group", "direction", "bits", "func max / min", "shift max / min"] + header, budgets,
                   [14, 8, 5, 10, 10] + [12] * len(instances)),
        list_table(f"{title} (`{level}`): worst flat slack in the {MODES['shift']} mode",
                   ["group"] + header, shift_slack, [14] + [12] * len(instances)),
    ]


def tables(arguments):
    constraints = {}
    for level, _, _ in LEVELS:
        for mode in MODES:
            path = os.path.join(arguments.sdc_dir, f"{level}_{mode}.sdc")
            constraints[(level, mode)] = Constraints(path)
    rows, ports = read_ports(arguments.ports)

    parts = [
        "Budgets are the delays outside the partition, `-max` / `-min` in ps, from the mean register clock "
        "arrival. Each slack cell gives the worst setup slack at SS and the worst hold slack at FF over the "
        f"ports of the row, in ps, from the flat timing of run {arguments.run}. A side that no path times is "
        "marked untimed."
    ]
    for level, title, instances in LEVELS:
        by_mode = {mode: constraints[(level, mode)] for mode in MODES}
        parts += level_tables(level, title, instances, arguments.run, rows, ports[level], by_mode)
    return parts


def main():
    parser = argparse.ArgumentParser(description="Final port budget table of the lane and the association.")
    parser.add_argument("--run", required=True, help="run name for the slack columns")
    parser.add_argument("--ports", default="build/flat_timing/ports.csv")
    parser.add_argument("--sdc-dir", default="sdc")
    parser.add_argument("--out", help="file to write, instead of standard output")
    arguments = parser.parse_args()
    try:
        parts = tables(arguments)
    except CannotRun as reason:
        print(f"BUDGET TABLE CANNOT RUN: {reason}", file=sys.stderr)
        return 2
    except Fail as reason:
        print(f"BUDGET TABLE FAIL: {reason}", file=sys.stderr)
        return 1
    text = ".. Generated by scripts/budget_table.py from the constraints and the flat timing ports. " \
           "Do not edit by hand.\n\n" + "\n\n".join(parts) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        partial = arguments.out + ".partial"
        open(partial, "w").write(text)
        os.replace(partial, arguments.out)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
