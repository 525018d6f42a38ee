#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_def.py  Flat DEF of the top with each module's layout placed
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="final DEF of the top")
parser.add_argument("--module", required=True, help="final DEF of the module")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


class MergeError(Exception):
    pass


# ---- DEF reading ------------------------------------------------------------
# A point is ( x y ) or ( x y ext ), with * for a repeated value. The patch
# of a regular wire, RECT ( dx1 dy1 dx2 dy2 ), counts from its point and
# holds four values, so it is never taken for a point.
POINT         = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)((?: -?\d+)?) \)")
STATEMENT_END = re.compile(r";[ \t]*\n")
WIRING        = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
SEGMENT       = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s")
CONNECTION    = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MergeError(f"cannot read {path}: {error}")
    sections = {}
    spans = []
    for match in re.finditer(r"^([A-Z]+) (\d+) ;\n", text, re.M):
        name = match.group(1)
        end = text.find(f"\nEND {name}\n", match.end() - 1)
        if end < 0:
            raise MergeError(f"{path}: section {name} has no end")
        statements = [part.strip() + " ;" for part in STATEMENT_END.split(text[match.end():end + 1]) if part.strip()]
        if len(statements) != int(match.group(2)):
            raise MergeError(f"{path}: {name} declares {match.group(2)} statements and holds {len(statements)}")
        sections[name] = statements
        spans.append((name, match.start(), end + len(f"\nEND {name}\n")))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    if not (design and units and die and "COMPONENTS" in sections and "NETS" in sections):
        raise MergeError(f"{path}: no DESIGN, UNITS, DIEAREA, COMPONENTS or NETS")
    return {"text": text, "sections": sections, "spans": spans, "design": design.group(1),
            "units": units.group(1), "origin": (int(die.group(1)), int(die.group(2)))}


def statement_name(statement):
    return statement.split(None, 2)[1]


def split_net(statement):
    """Name, connections, options and wiring of a NETS or SPECIALNETS statement."""
    body = statement[:-1].rstrip()
    option = re.search(r"\s\+\s", body)
    head = body[:option.start()] if option else body
    rest = body[option.start():] if option else ""
    wiring = WIRING.search(rest)
    options = rest[:wiring.start()] if wiring else rest
    routing = rest[wiring.start():] if wiring else ""
    return statement_name(statement), CONNECTION.findall(head), options.strip(), routing.strip()


def segment_count(routing):
    return len(SEGMENT.findall(routing))


def translate(text, dx, dy):
    def shift(match):
        x, y, ext = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{ext} )"
    return POINT.sub(shift, text)


def component_masters(statements):
    masters = {}
    for statement in statements:
        fields = statement.split(None, 3)
        masters[fields[1]] = fields[2]
    return masters


def pin_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise MergeError(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[(macro.group(1), pin.group(1))] = direction.group(1) if direction else "INPUT"
    return directions


def is_driver(connection, masters, directions, level_pins):
    instance, pin = connection
    if instance == "PIN":
        return level_pins.get(pin) == "INPUT"
    return directions.get((masters.get(instance), pin)) in ("OUTPUT", "INOUT")


# ---- Module -----------------------------------------------------------------
# Each signal pin's shapes go onto its net as patches, because the top's
# wire may end on the pin clear of the module's own wire.
def read_module(module_def):
    sections = module_def["sections"]
    pins = {}
    for statement in sections.get("PINS", []):
        name = statement_name(statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if re.search(r"\+ (?:POLYGON|VIA)\b", statement) or (shapes and not place):
            raise MergeError(f"module pin {name}: only placed rectangles are handled")
        if place and place.group(3) != "N":
            raise MergeError(f"module pin {name}: orientation {place.group(3)} is not handled")
        pins[name] = {"net": re.search(r"\+ NET (\S+)", statement).group(1),
                      "direction": direction.group(1) if direction else "INPUT",
                      "special": "+ SPECIAL" in statement,
                      "patches": [f"NEW {layer} ( {place.group(1)} {place.group(2)} ) RECT ( {x1} {y1} {x2} {y2} )"
                                  for layer, x1, y1, x2, y2 in shapes]}
    nets = {}
    for statement in sections["NETS"]:
        name, connections, options, routing = split_net(statement)
        nets[name] = {"connections": connections, "options": options, "routing": routing,
                      "segments": segment_count(routing)}
    special_nets = {}
    for statement in sections.get("SPECIALNETS", []):
        name, connections, options, routing = split_net(statement)
        special_nets[name] = {"routing": routing, "segments": segment_count(routing)}
    patches = {}
    for pin in pins.values():
        if not pin["special"]:
            patches.setdefault(pin["net"], []).extend(pin["patches"])
    return {"pins": pins, "nets": nets, "special_nets": special_nets, "patches": patches,
            "masters": component_masters(sections["COMPONENTS"])}


# ---- Wiring -----------------------------------------------------------------
def net_rule(options):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", options)
    return rule.group(1) if rule else None


# Module wiring that joins a net of another rule keeps its own widths. A
# path without a taper of its own gets the module net's rule as TAPERRULE,
# or TAPER where the module net had the default rule.
def keep_rule(pieces, module_rule, merged_rule):
    if module_rule == merged_rule:
        return pieces
    keyword = f"TAPERRULE {module_rule}" if module_rule else "TAPER"
    return [re.sub(r"^NEW (\S+) (?!TAPER)", rf"NEW \1 {keyword} ", piece) for piece in pieces]


# Routing split into paths, each starting with NEW
def paths(routing):
    if not routing:
        return []
    routing = WIRING.sub("NEW", routing)
    return ["NEW " + part.strip() for part in re.split(r"\bNEW\s", routing) if part.strip()]


def wiring_text(pieces):
    if not pieces:
        return ""
    return "\n      ".join(["+ ROUTED " + pieces[0][4:]] + pieces[1:])


def net_statement(name, connections, options, pieces):
    items = [f"( {instance} {pin} )" for instance, pin in connections]
    lines = [" ".join(items[start:start + 6]) for start in range(0, len(items), 6)]
    text = f"- {name} " + "\n      ".join(lines)
    if options:
        text += " " + options
    if pieces:
        text += "\n      " + wiring_text(pieces)
    return text + " ;"


# ---- Merge ------------------------------------------------------------------
def merge(top_def, module_def):
    top = top_def["sections"]
    if top_def["units"] != module_def["units"]:
        raise MergeError(f"units differ: top {top_def['units']}, module {module_def['units']}")
    module = read_module(module_def)
    master = module_def["design"]

    # Instances and their offsets
    offsets = {}
    for statement in top["COMPONENTS"]:
        fields = statement.split()
        if fields[2] != master:
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or place.group(1) != "FIXED" or place.group(4) != "N":
            raise MergeError(f"instance {fields[1]} of {master} is not FIXED at N")
        offsets[fields[1]] = (int(place.group(2)) - module_def["origin"][0],
                              int(place.group(3)) - module_def["origin"][1])
    if not offsets:
        raise MergeError(f"the top places no instance of {master}")
    instances = sorted(offsets)

    # Vias and rules, shared where the definitions are the same
    shared = {}
    for section in ("VIAS", "NONDEFAULTRULES"):
        defined = {statement_name(statement): statement for statement in top.get(section, [])}
        added = []
        for statement in module_def["sections"].get(section, []):
            name = statement_name(statement)
            if name not in defined:
                added.append(statement)
            elif defined[name] != statement:
                raise MergeError(f"{section} {name} differs between the top and the module")
        if added and section not in top:
            raise MergeError(f"the top has no {section} section to take the module's")
        shared[section] = top.get(section, []) + added

    # Inputs that the merge can't carry
    for name, net in module["nets"].items():
        if len(net["connections"]) > 1 and net["segments"] == 0:
            raise MergeError(f"module net {name} joins {len(net['connections'])} pins and has no wiring")
    top_nets = {}
    for statement in top["NETS"]:
        name, connections, options, routing = split_net(statement)
        if len(connections) > 1 and not routing:
            raise MergeError(f"top net {name} joins {len(connections)} pins and has no wiring")
        top_nets[name] = (connections, options, routing)

    # Module pins reached from the top
    joined = {}
    for name, (connections, options, routing) in top_nets.items():
        for instance, pin in connections:
            if instance not in offsets:
                continue
            if pin not in module["pins"] or module["pins"][pin]["special"]:
                raise MergeError(f"top net {name} reaches {instance} pin {pin}, which the module has no signal pin of")
            key = (instance, module["pins"][pin]["net"])
            if joined.get(key, name) != name:
                raise MergeError(f"module net {instance}/{key[1]} joins top nets {joined[key]} and {name}")
            joined[key] = name

    def module_copy(instance, name):
        net = module["nets"][name]
        dx, dy = offsets[instance]
        connections = [(f"{instance}/{cell}", pin) for cell, pin in net["connections"] if cell != "PIN"]
        pieces = [translate(piece, dx, dy) for piece in paths(net["routing"]) + module["patches"].get(name, [])]
        return connections, pieces

    # Nets
    nets = []
    for statement in top["NETS"]:
        name = statement_name(statement)
        connections, options, routing = top_nets[name]
        sources = [(instance, module["pins"][pin]["net"]) for instance, pin in connections if instance in offsets]
        if not sources:
            nets.append(statement)
            continue
        merged = [connection for connection in connections if connection[0] not in offsets]
        pieces = paths(routing)
        for instance, module_name in dict.fromkeys(sources):
            extra, module_pieces = module_copy(instance, module_name)
            merged.extend(extra)
            pieces.extend(keep_rule(module_pieces, net_rule(module["nets"][module_name]["options"]), net_rule(options)))
        nets.append(net_statement(name, merged, options, pieces))
    for instance in instances:
        for name, net in module["nets"].items():
            if (instance, name) not in joined:
                connections, pieces = module_copy(instance, name)
                nets.append(net_statement(f"{instance}/{name}", connections, net["options"], pieces))

    # Components
    components = [statement for statement in top["COMPONENTS"] if statement_name(statement) not in offsets]
    for instance in instances:
        dx, dy = offsets[instance]
        for statement in module_def["sections"]["COMPONENTS"]:
            components.append(translate(statement.replace("- ", f"- {instance}/", 1), dx, dy))

    # Supply wiring
    top_special = {statement_name(statement) for statement in top.get("SPECIALNETS", [])}
    missing = set(module["special_nets"]) - top_special
    if missing:
        raise MergeError(f"the top has no special net {', '.join(sorted(missing))} for the module's supply")
    special_nets = []
    for statement in top.get("SPECIALNETS", []):
        name = statement_name(statement)
        if name not in module["special_nets"]:
            special_nets.append(statement)
            continue
        copies = [translate(piece, *offsets[instance]) for instance in instances
                  for piece in paths(module["special_nets"][name]["routing"])]
        special_nets.append(statement[:-1].rstrip() + "".join("\n      " + piece for piece in copies) + " ;")

    replaced = {"COMPONENTS": components, "NETS": nets, "SPECIALNETS": special_nets, **shared}
    plan = {"instances": instances, "offsets": offsets, "joined": joined, "module": module, "master": master,
            "top_nets": top_nets, "top_masters": component_masters(top["COMPONENTS"])}
    return replaced, plan


def write_def(top_def, replaced, path):
    text = top_def["text"]
    with open(path, "w") as output:
        position = 0
        for name, start, end in top_def["spans"]:
            output.write(text[position:start])
            statements = replaced.get(name, top_def["sections"][name])
            output.write(f"{name} {len(statements)} ;\n")
            for statement in statements:
                output.write("    " + statement + "\n")
            output.write(f"END {name}\n")
            position = end
        output.write(text[position:])


# ---- Check ------------------------------------------------------------------
# The written file is read again. Every module component, net, wire segment
# and pin patch of every copy must be found in it, no net may still reach a
# module pin, and no net may lose the driver that it had.
def check(path, top_def, plan, directions):
    sections = read_def(path)["sections"]
    module = plan["module"]
    instances = plan["instances"]
    faults = []

    # Components
    masters = component_masters(sections["COMPONENTS"])
    counts = Counter(name.partition("/")[0] if name.partition("/")[0] in plan["offsets"] else "top" for name in masters)
    for instance in instances:
        if counts[instance] != len(module["masters"]):
            faults.append(f"{instance}: {counts[instance]} of the module's {len(module['masters'])} components")
        changed = [name for name, master in module["masters"].items() if masters.get(f"{instance}/{name}") != master]
        if changed:
            faults.append(f"{instance}: {len(changed)} components missing or of another master, such as {changed[0]}")
    own = {name: master for name, master in plan["top_masters"].items() if name not in plan["offsets"]}
    if counts["top"] != len(own) or any(masters.get(name) != master for name, master in own.items()):
        faults.append(f"top: {counts['top']} components where it has {len(own)} of its own")

    # Nets and wire segments
    output_nets = {}
    owner = {}
    for statement in sections["NETS"]:
        name, connections, options, routing = split_net(statement)
        output_nets[name] = (connections, segment_count(routing))
        for connection in connections:
            if connection[0] in plan["offsets"]:
                faults.append(f"net {name} still reaches module pin {connection[0]}/{connection[1]}")
            if connection in owner:
                faults.append(f"pin {connection[0]}/{connection[1]} is on nets {owner[connection]} and {name}")
            owner[connection] = name
    expected = Counter()
    for name, (connections, options, routing) in plan["top_nets"].items():
        expected[name] += segment_count(routing)
        for connection in connections:
            if connection[0] not in plan["offsets"] and owner.get(connection) != name:
                faults.append(f"top pin {connection[0]}/{connection[1]} of net {name} is on {owner.get(connection)}")
    for instance in instances:
        for name, net in module["nets"].items():
            target = plan["joined"].get((instance, name), f"{instance}/{name}")
            expected[target] += net["segments"] + len(module["patches"].get(name, []))
            moved = [(cell, pin) for cell, pin in net["connections"]
                     if cell != "PIN" and owner.get((f"{instance}/{cell}", pin)) != target]
            if moved:
                faults.append(f"{instance}: pin {moved[0][0]}/{moved[0][1]} of net {name} is not on {target}")
    for name, count in expected.items():
        if name not in output_nets:
            faults.append(f"net {name} missing")
        elif output_nets[name][1] != count:
            faults.append(f"net {name}: {output_nets[name][1]} wire segments of {count}")
    extra = sorted(set(output_nets) - set(expected))
    if extra:
        faults.append(f"{len(extra)} nets that no input holds, such as {extra[0]}")
    unwired = [name for name, (connections, count) in output_nets.items() if len(connections) > 1 and count == 0]
    if unwired:
        faults.append(f"{len(unwired)} nets of two or more pins without wiring, such as {unwired[0]}")

    # Supply wiring
    for statement in sections.get("SPECIALNETS", []):
        name = statement_name(statement)
        count = segment_count(split_net(statement)[3])
        top_count = [segment_count(split_net(s)[3]) for s in top_def["sections"]["SPECIALNETS"] if statement_name(s) == name]
        want = sum(top_count) + len(instances) * module["special_nets"].get(name, {"segments": 0})["segments"]
        if count != want:
            faults.append(f"special net {name}: {count} wire segments of {want}")

    # Drivers
    top_pins = {}
    for statement in top_def["sections"].get("PINS", []):
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        top_pins[statement_name(statement)] = direction.group(1) if direction else "INPUT"
    module_pins = {name: pin["direction"] for name, pin in module["pins"].items()}
    directions.update({(plan["master"], pin): direction for pin, direction in module_pins.items()})
    had_driver = {name for name, (connections, options, routing) in plan["top_nets"].items()
                  if any(is_driver(c, plan["top_masters"], directions, top_pins) for c in connections)}
    for instance in instances:
        for name, net in module["nets"].items():
            if any(is_driver(c, module["masters"], directions, module_pins) for c in net["connections"]):
                had_driver.add(plan["joined"].get((instance, name), f"{instance}/{name}"))
    lost = [name for name, (connections, count) in output_nets.items() if name in had_driver
            and not any(is_driver(c, masters, directions, top_pins) for c in connections)]
    if lost:
        faults.append(f"{len(lost)} nets lost their driver, such as {lost[0]}")

    summary = (f"merge_def: {len(instances)} copies of {plan['master']}, {len(masters)} components, "
               f"{len(output_nets)} nets, {sum(count for _, count in output_nets.values())} wire segments, "
               f"{len(plan['joined'])} module nets joined to top nets")
    return faults, summary


# ---- Run --------------------------------------------------------------------
try:
    top_def = read_def(args.top)
    module_def = read_def(args.module)
    directions = pin_directions(args.lef)
    replaced, plan = merge(top_def, module_def)
    write_def(top_def, replaced, args.output)
    faults, summary = check(args.output, top_def, plan, directions)
except MergeError as error:
    print(f"merge_def: ERROR {error}")
    sys.exit(1)
print(summary)
for fault in faults[:20]:
    print(f"merge_def: ERROR {fault}")
if faults:
    print(f"merge_def: {len(faults)} faults, so {args.output} is incomplete")
    sys.exit(1)
