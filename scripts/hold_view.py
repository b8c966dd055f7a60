#!/usr/bin/env python3
"""Make a partition's hold view from its timing view and its outputs' earliest arrivals.

write_timing_model gives each clock-to-output arc one table, that of the latest path. The level
above reads this view for its early (hold) paths instead: each output's clock-to-output table is
moved down, edge by edge, by the spread between the latest and the earliest nominal arrival that
the view's own session measured (flow/common/timing_model.tcl writes them beside the view).
Checks, transitions and the clock pin are left as they are, and the library takes the suffix _min.

Moving the table to the earliest arrival itself was tried and read 9 ps earlier than flat timing
on u_assoc's sts_gated_count[3]: the session times the clock pin with no slew, the tables with one.

    hold_view.py VIEW.lib VIEW.spread OUT.lib

Fails on an output that the spread names but the view lacks, on an arc table that cannot be read,
and when no arc was changed.
"""
import re
import sys

PIN = re.compile(r'\n( *)pin\("([^"]+)"\) \{')
TABLE = re.compile(r'(cell_(rise|fall)\([^)]*\) \{[^{}]*?values\()([^)]*)(\))', re.S)


class Unreadable(Exception):
    pass


def closing(text, start):
    """The index of the brace that closes the one at start."""
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if not depth:
                return at
    raise Unreadable(f"no closing brace for the group at offset {start}")


def read_spread(path):
    spread = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                raise Unreadable(f"{path}:{number}: not 'output, edge, latest, earliest': {line.strip()}")
            latest, earliest = float(fields[2]), float(fields[3])
            if earliest > latest + 1e-6:
                raise Unreadable(f"{path}:{number}: earliest arrival after the latest")
            spread[(fields[0], fields[1])] = latest - earliest
    if not spread:
        raise Unreadable(f"{path} lists no output")
    return spread


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shift_values(values, by):
    def shift(match):
        return f"{max(0.0, float(match.group(0)) - by):.5f}"
    return NUMBER.sub(shift, values)


def shift_timing_groups(group, spreads, shifts):
    """Shift the clock-to-output arcs in one pin group; return the new text and the tables changed."""
    changed = 0
    out = []
    at = 0
    for match in re.finditer(r"timing\(\) \{", group):
        if match.start() < at:
            continue
        start = match.end() - 1
        end = closing(group, start)
        timing = group[start:end + 1]
        out.append(group[at:start])
        kind = re.search(r"timing_type : (\w+);", timing)
        if kind and kind.group(1) in ("rising_edge", "falling_edge"):
            def replace(table):
                nonlocal changed
                edge = table.group(2)
                if edge not in spreads:
                    return table.group(0)
                if not NUMBER.search(table.group(3)):
                    raise Unreadable(f"a cell_{edge} table without values")
                by = spreads[edge]
                shifts.append(by)
                changed += 1
                return table.group(1) + shift_values(table.group(3), by) + table.group(4)
            timing = TABLE.sub(replace, timing)
        out.append(timing)
        at = end + 1
    out.append(group[at:])
    return "".join(out), changed


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    view, spread_file, target = argv[1:]
    shifts = []
    try:
        with open(view) as stream:
            text = stream.read()
        spread = read_spread(spread_file)
        library = re.search(r'library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)
        if not library:
            raise Unreadable(f"{view} names no library")
        pieces = []
        at = 0
        seen = set()
        tables = 0
        for match in PIN.finditer(text):
            name = match.group(2)
            start = match.end() - 1
            end = closing(text, start)
            group = text[start:end + 1]
            if re.search(r"\n *direction : output;", group) and (
                    (name, "rise") in spread or (name, "fall") in spread):
                spreads = {edge: spread[(name, edge)] for edge in ("rise", "fall") if (name, edge) in spread}
                group, changed = shift_timing_groups(group, spreads, shifts)
                if not changed:
                    raise Unreadable(f"{view}: output {name} has no clock-to-output table")
                tables += changed
                seen.add(name)
            pieces.append(text[at:start])
            pieces.append(group)
            at = end + 1
        pieces.append(text[at:])
        missing = {name for name, _ in spread} - seen
        if missing:
            raise Unreadable(f"{view} lacks outputs that the spread names: {', '.join(sorted(missing)[:5])}")
        result = "".join(pieces)
        result = result.replace(library.group(0), library.group(0).replace(library.group(1), library.group(1) + "_min"), 1)
    except (OSError, ValueError, Unreadable) as error:
        print(f"HOLD VIEW FAILED: {error}")
        return 1
    with open(target, "w") as stream:
        stream.write(result)
    print(f"HOLD VIEW {target}: {tables} tables of {len(seen)} outputs moved down by "
          f"{min(shifts):.1f} to {max(shifts):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
