#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py  Spare cell groups and their coverage
# -----------------------------------------------------------------------------
import argparse
import csv
import glob
import json
import os
import re
import sys

DISTANCE_LIMIT_UM = 20.0

# Members of a group: role, master and the tie side of its inputs
ROLES = [
    ("nand2_0", "NAND2x1_ASAP7_75t_R", "high"),
    ("nand2_1", "NAND2x1_ASAP7_75t_R", "high"),
    ("nor2_0", "NOR2x1_ASAP7_75t_R", "low"),
    ("nor2_1", "NOR2x1_ASAP7_75t_R", "low"),
    ("aoi22", "AOI22x1_ASAP7_75t_R", "high"),
    ("oai22", "OAI22x1_ASAP7_75t_R", "low"),
    ("inv_0", "INVx2_ASAP7_75t_R", "low"),
    ("inv_1", "INVx2_ASAP7_75t_R", "low"),
    ("buf", "BUFx4_ASAP7_75t_R", "low"),
    ("dff", "SDFHx1_ASAP7_75t_R", "low"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "high"),
    ("tielo", "TIELOx1_ASAP7_75t_R", "low"),
]
TIES = {"tiehi": "high", "tielo": "low"}
ROLE_ORDER = {role: index for index, (role, _, _) in enumerate(ROLES)}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(module|top)_x(\d+)_y(\d+)_(\w+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class LayoutError(Exception):
    pass


# ---- LEF --------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}

    @property
    def is_standard_cell(self):
        return self.kind.split()[:1] == ["CORE"] and not PHYSICAL_ONLY.match(self.name)

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "INPUT")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "OUTPUT")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master.name:
                    master = pin = None
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master.pins.setdefault(pin, "")
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin and len(words) >= 2:
                    master.pins[pin] = words[1].upper()
                elif words[0] == "CLASS" and pin is None and not master.kind:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    master.width, master.height = float(words[1]), float(words[3])
    return masters


def lef_paths(lef_dir, extra):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) if lef_dir else []
    return paths + list(extra)


# ---- DEF --------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = []
        self.nets = {}


def read_layout(path, keep_net):
    """Components with their placement, and the connections of the nets
    that keep_net(name, connections) selects."""
    layout = Layout(path)
    section = None
    statement = []
    net = None
    collecting = False
    connections = []

    def close_net():
        if net is not None and keep_net(net, connections):
            layout.nets[net] = list(connections)

    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    layout.design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    layout.units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    statement, net, collecting, connections = [], None, False, []
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                continue
            if stripped.startswith("END " + section):
                if section == "NETS":
                    close_net()
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    layout.components.append(component(" ".join(statement), layout.units, path))
                    statement = []
                continue

            # Connections stand before the first '+' of a net, and routing
            # points after it look alike, so collecting stops there.
            if stripped.startswith("- "):
                close_net()
                words = stripped.split()
                net, collecting, connections = words[1], True, []
                stripped = " ".join(words[2:])
            if collecting and net is not None:
                head = re.split(r"(?:^|\s)\+\s", stripped, maxsplit=1)
                text = head[0].split(";")[0]
                connections.extend(CONNECTION.findall(text))
                if len(head) > 1 or ";" in head[0]:
                    collecting = False
    if layout.units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.components:
        raise LayoutError(f"{path}: no COMPONENTS")
    return layout


def component(text, units, path):
    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
    if not match or units is None:
        raise LayoutError(f"{path}: cannot read the component '{text[:80]}'")
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
    return match.group(1), match.group(2), location


# ---- Groups -----------------------------------------------------------------
class Group:
    def __init__(self, level, column, row):
        self.name = f"spare_{level}_x{column}_y{row}"
        self.index = (int(column), int(row))
        self.members = {}
        self.unknown = []
        self.faults = []
        self.centre = None

    @property
    def complete(self):
        return not self.faults


class Survey:
    def __init__(self, level, layout, limit):
        self.level = level
        self.layout = layout
        self.limit = limit
        self.groups = {}
        self.spares = []
        self.measured = []
        self.distances = []
        self.pins = {}
        self.instances = {}

    @property
    def complete_groups(self):
        return [group for group in self.groups.values() if group.complete]

    @property
    def incomplete_groups(self):
        return [group for group in self.groups.values() if not group.complete]

    @property
    def standard_cells(self):
        return len(self.measured) + len(self.spares)

    @property
    def largest(self):
        return max(self.distances, default=None)

    @property
    def beyond(self):
        return [entry for entry in self.distances if entry[0] > self.limit]


def centre(location, master):
    x, y, orientation = location
    width, height = master.width, master.height
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def survey(def_path, masters, level, limit=DISTANCE_LIMIT_UM):
    prefix = f"spare_{level}_"

    def keep_net(name, connections):
        return name.startswith(prefix) or any(inst.replace("\\", "").startswith(prefix)
                                              for inst, _ in connections)

    layout = read_layout(def_path, keep_net)
    result = Survey(level, layout, limit)
    unknown = sorted({master for _, master, _ in layout.components if master not in masters})
    if unknown:
        raise LayoutError(f"{def_path}: no LEF for {', '.join(unknown[:5])}")

    # Spares by group
    for name, master_name, location in layout.components:
        plain = name.replace("\\", "")
        match = SPARE_NAME.match(plain)
        if match and match.group(1) == level:
            key = (match.group(2), match.group(3))
            group = result.groups.get(key)
            if group is None:
                group = result.groups[key] = Group(level, *key)
            role = match.group(4)
            result.spares.append((group, role, plain, master_name, location))
            if role in ROLE_ORDER:
                group.members[role] = (plain, master_name, location)
            else:
                group.unknown.append(plain)
        elif masters[master_name].is_standard_cell and location is not None:
            result.measured.append((plain, centre(location, masters[master_name])))
        elif masters[master_name].is_standard_cell:
            raise LayoutError(f"{def_path}: {plain} is not placed")

    result.instances = {name.replace("\\", ""): master for name, master, _ in layout.components}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            result.pins[(inst.replace("\\", ""), pin)] = net
    for group in result.groups.values():
        judge_group(group, result, masters)

    # Distance to the nearest complete group
    centres = [(group.centre, group.name) for group in result.complete_groups]
    if centres:
        for name, (x, y) in result.measured:
            distance, nearest = min((abs(x - gx) + abs(y - gy), group_name) for (gx, gy), group_name in centres)
            result.distances.append((distance, name, nearest))
    return result


def judge_group(group, result, masters):
    faults = group.faults
    for plain in group.unknown:
        faults.append(f"{plain} has no role of a group")
    centres = []
    for role, master_name, side in ROLES:
        if role not in group.members:
            faults.append(f"no {role}")
            continue
        plain, found, location = group.members[role]
        if found != master_name:
            faults.append(f"{role} is {found}, not {master_name}")
            continue
        if location is None:
            faults.append(f"{role} is not placed")
            continue
        master = masters[found]
        centres.append(centre(location, master))
        tie_net = f"{group.name}_{side}"
        pins = master.outputs() if role in TIES else master.inputs()
        if not pins:
            faults.append(f"{role}: the LEF of {found} gives no {'output' if role in TIES else 'input'}")
        for pin in pins:
            net = result.pins.get((plain, pin))
            if net is None:
                faults.append(f"{role}/{pin} is unconnected, not on {tie_net}")
            elif net.replace("\\", "") != tie_net:
                faults.append(f"{role}/{pin} is on {net}, not {tie_net}")

    # Each tie net has its own tie cell as its one driver.
    for role, side in TIES.items():
        tie_net = f"{group.name}_{side}"
        own = group.members.get(role, (None,))[0]
        drivers = []
        for inst, pin in result.layout.nets.get(tie_net, []):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                drivers.append(f"port {pin}")
                continue
            master = masters.get(result.instances.get(inst))
            if master and master.pins.get(pin) == "OUTPUT" and inst != own:
                drivers.append(f"{inst}/{pin}")
        if drivers:
            faults.append(f"{tie_net} is also driven by {', '.join(drivers[:3])}")
    if len(centres) == len(ROLES):
        group.centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))


# ---- Outputs ----------------------------------------------------------------
def pins_of(result, role, plain, master):
    pins = master.outputs() if role in TIES else master.inputs()
    return " ".join(f"{pin}={result.pins.get((plain, pin), '')}" for pin in pins)


def write_map(result, masters, path):
    rows = sorted(result.spares, key=lambda entry: (entry[0].index, ROLE_ORDER.get(entry[1], len(ROLES)), entry[2]))
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/spare_map.py from the final layout of {result.layout.design} "
                     f"({os.path.basename(result.layout.path)})\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "pins"])
        for group, role, plain, master_name, location in rows:
            place = [f"{location[0]:.3f}", f"{location[1]:.3f}", location[2]] if location else ["", "", ""]
            writer.writerow([group.name, plain, master_name, *place, pins_of(result, role, plain, masters[master_name])])


def summary(result):
    largest = result.largest
    share = len(result.spares) / result.standard_cells if result.standard_cells else 0.0
    return {
        "design": result.layout.design,
        "level": result.level,
        "layout": os.path.basename(result.layout.path),
        "groups": len(result.groups),
        "complete_groups": len(result.complete_groups),
        "incomplete_groups": {group.name: group.faults for group in result.incomplete_groups},
        "spare_cells": len(result.spares),
        "standard_cells": result.standard_cells,
        "spare_share": round(share, 5),
        "cells_measured": len(result.measured),
        "largest_distance_um": round(largest[0], 3) if largest else None,
        "farthest_cell": largest[1] if largest else None,
        "limit_um": result.limit,
        "cells_beyond_limit": len(result.beyond),
    }


def verdicts(result):
    """(name, passed, text) for the spare groups and the coverage."""
    found = []
    if not result.spares:
        found.append(("spare_groups", False, f"no spare_{result.level}_ cell in {result.layout.design}"))
    else:
        broken = result.incomplete_groups
        text = f"{len(result.complete_groups)} of {len(result.groups)} groups complete"
        if broken:
            text += "; " + "; ".join(f"{group.name}: {', '.join(group.faults[:3])}" for group in broken[:4])
        found.append(("spare_groups", not broken, text))
    largest = result.largest
    if not result.complete_groups:
        found.append(("spare_coverage", False, "no complete group to measure from"))
    elif largest is None:
        found.append(("spare_coverage", False, "no standard cell to measure"))
    else:
        beyond = result.beyond
        found.append(("spare_coverage", not beyond,
                      f"{len(beyond)} of {len(result.measured)} cells beyond {result.limit:.1f} um; "
                      f"largest {largest[0]:.2f} um at {largest[1]} (nearest {largest[2]})"))
    return found


def report_lines(result):
    values = summary(result)
    lines = [
        f"spare_map: {values['design']} from {values['layout']}, level {result.level}",
        "",
        f"{'groups':24s} {values['groups']} ({values['complete_groups']} complete)",
        f"{'spare cells':24s} {values['spare_cells']} of {values['standard_cells']} standard cells "
        f"({100 * values['spare_share']:.2f}%)",
        f"{'cells measured':24s} {values['cells_measured']}",
    ]
    if values["largest_distance_um"] is not None:
        lines.append(f"{'largest distance':24s} {values['largest_distance_um']:.2f} um at {values['farthest_cell']}")
    lines.append(f"{'beyond the limit':24s} {values['cells_beyond_limit']} (limit {result.limit:.1f} um)")

    # Group table
    lines += ["", f"{'group':28s} {'centre x':>9s} {'centre y':>9s}  state"]
    for group in sorted(result.groups.values(), key=lambda group: group.index):
        x, y = (f"{value:9.3f}" for value in group.centre) if group.centre else (f"{'-':>9s}", f"{'-':>9s}")
        state = "complete" if group.complete else "incomplete: " + "; ".join(group.faults)
        lines.append(f"{group.name:28s} {x} {y}  {state}")

    beyond = sorted(result.beyond, reverse=True)
    if beyond:
        lines += ["", "cells beyond the limit, farthest first"]
        lines += [f"  {distance:7.2f} um  {name} (nearest {nearest})" for distance, name, nearest in beyond[:50]]
        if len(beyond) > 50:
            lines.append(f"  and {len(beyond) - 50} more")
    lines.append("")
    for name, passed, text in verdicts(result):
        lines.append(f"{'PASS' if passed else 'FAIL'} {name:16s} {text}")
    return lines


# ---- Main -------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final layout of the level")
    parser.add_argument("--level", required=True, choices=("module", "top"))
    parser.add_argument("--lef-dir", help="folder of the platform LEFs")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a block abstract")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--limit-um", type=float, default=DISTANCE_LIMIT_UM)
    parser.add_argument("--report-only", action="store_true", help="exit 0 on incomplete groups or far cells")
    arguments = parser.parse_args()

    paths = lef_paths(arguments.lef_dir, arguments.lef)
    missing = [path for path in paths if not os.path.exists(path)]
    if not paths or missing:
        print(f"FAIL {'layout':16s} no LEF: {', '.join(missing) or arguments.lef_dir}")
        return 2
    masters = read_lefs(paths)
    try:
        result = survey(arguments.def_path, masters, arguments.level, arguments.limit_um)
    except (LayoutError, ValueError) as error:
        print(f"FAIL {'layout':16s} {error}")
        return 2

    for path in (arguments.csv, arguments.report, arguments.json):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_map(result, masters, arguments.csv)
    lines = report_lines(result)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    found = verdicts(result)
    values = summary(result)
    values["status"] = "pass" if all(passed for _, passed, _ in found) else "fail"
    with open(arguments.json, "w") as handle:
        json.dump(values, handle, indent=1)
        handle.write("\n")
    print(f"spare_map: {values['status'].upper()} {values['design']}; map {arguments.csv}")
    if values["status"] == "pass" or arguments.report_only:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
