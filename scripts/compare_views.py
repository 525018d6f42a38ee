#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py  Boundary arcs of two Liberty timing views
# -----------------------------------------------------------------------------
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?|[{}();:,]|\\')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


# ---- Liberty ----------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = [t for t in TOKEN.findall(text) if t != "\\"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"{path}: cannot read '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def indices(group, name):
    entries = group.attrs.get(name)
    if not entries:
        return None
    return [float(v) for entry in entries[0] for v in entry.split(",") if v.strip()]


def arcs(path):
    """Every table value and pin capacitance, keyed by pin, arc and the
    table's index values, so that views with other templates compare at the
    points that they share."""
    values = {}
    library = parse(path).groups[0]
    templates = {}
    for template in (g for g in library.groups if g.kind == "lu_table_template"):
        templates[template.args[0]] = (indices(template, "index_1"), indices(template, "index_2"))
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    for pin in cells[0].groups:
        if pin.kind not in ("pin", "bus"):
            continue
        pins = [pin] + [g for g in pin.groups if g.kind == "pin"]
        for member in pins:
            name = member.args[0] if member.args else pin.args[0]
            if "capacitance" in member.attrs:
                values[(name, "capacitance")] = ([0.0], [0.0], [float(member.attrs["capacitance"])])
            # A pin can carry several arcs of one type, told apart by their
            # order.
            seen = {}
            for timing in (g for g in member.groups if g.kind == "timing"):
                arc = (name, timing.attrs.get("related_pin", "").strip('"'),
                       timing.attrs.get("timing_type", "combinational"),
                       timing.attrs.get("timing_sense", ""))
                seen[arc] = seen.get(arc, 0) + 1
                arc = arc[:3] + (f"{arc[3]}#{seen[arc]}",)
                for table in (g for g in timing.groups if g.kind in TABLES):
                    first, second = templates.get(table.args[0] if table.args else "", (None, None))
                    first = indices(table, "index_1") or first or [0.0]
                    second = indices(table, "index_2") or second or [0.0]
                    numbers = []
                    for row in table.attrs.get("values", []):
                        for entry in row:
                            numbers += [float(v) for v in entry.split(",") if v.strip()]
                    if len(numbers) != len(first) * len(second):
                        raise ValueError(f"{path}: {arc} {table.kind} has {len(numbers)} values")
                    values[arc + (table.kind,)] = (first, second, numbers)
    return values


def bracket(axis, point):
    """Neighbouring entries of a sorted axis and the weight of the upper."""
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            span = axis[index + 1] - axis[index]
            return index, index + 1, (point - axis[index]) / span if span else 0.0
    return None


def lookup(table, first_point, second_point):
    """The table's value at one point, interpolated, or None outside it."""
    first, second, numbers = table
    rows = bracket(first, first_point)
    columns = bracket(second, second_point)
    if rows is None or columns is None:
        return None
    row_low, row_high, row_weight = rows
    column_low, column_high, column_weight = columns
    width = len(second)

    def at(row, column):
        return numbers[row * width + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


# ---- Comparison ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--limit-ff", type=float, required=True)
    parser.add_argument("--skip", action="append", default=[], help="pin left out of the comparison")
    options = parser.parse_args()

    try:
        base = arcs(options.base)
        changed = arcs(options.changed)
    except (OSError, ValueError) as error:
        print(f"compare_views: FAIL ({error})")
        return 1

    skipped = {key for key in set(base) | set(changed) if key[0] in options.skip}
    if options.skip and not skipped:
        print(f"compare_views: FAIL (no pin {' '.join(options.skip)} to leave out)")
        return 1
    base = {key: value for key, value in base.items() if key not in skipped}
    changed = {key: value for key, value in changed.items() if key not in skipped}

    # The changed view is read at each index point of the base view, by
    # linear interpolation where their templates differ. Points beyond the
    # changed view's range are counted but not compared.
    missing = sorted(set(base) ^ set(changed), key=str)
    worst = {}
    compared = 0
    outside = 0
    for key in set(base) & set(changed):
        kind = key[1] if key[1] == "capacitance" else key[4]
        first, second, numbers = base[key]
        for index, number in enumerate(numbers):
            value = lookup(changed[key], first[index // len(second)], second[index % len(second)])
            if value is None:
                outside += 1
                continue
            compared += 1
            difference = abs(value - number)
            if kind not in worst or difference > worst[kind][0]:
                worst[kind] = (difference, key)

    failed = bool(missing) or not worst
    for key in missing[:5]:
        print(f"compare_views: arc in one view only: {key}")
    for kind in sorted(worst):
        difference, key = worst[kind]
        limit = options.limit_ff if kind == "capacitance" else options.limit_ps
        unit = "fF" if kind == "capacitance" else "ps"
        result = "PASS" if difference <= limit else "FAIL"
        failed |= result == "FAIL"
        print(f"{result} {kind:16s} largest change {difference:8.3f} {unit} (limit {limit}) at {' '.join(map(str, key[:4]))}")
    print(f"compare_views: {compared} values compared, {outside} beyond the changed view's index range, "
          f"{len(missing)} arcs in one view only")
    print(f"compare_views: {'FAIL' if failed else 'PASS'} {options.changed} against {options.base}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
