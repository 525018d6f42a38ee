#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_census.py  Hold delay cells of a netlist by endpoint class
# -----------------------------------------------------------------------------
import argparse
import collections
import glob
import os
import re
import sys

# Cells that hold repair and the module pad step add, and port cells that are
# delay cells by master.
HOLD_NAME = re.compile(r"^hold(_pad)?\d*$")
PORT_NAME = re.compile(r"^port_buffer_\d+$")
DELAY_MASTER = re.compile(r"^HB\dxp67_")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")

# Endpoint classes, first match wins, by the load's instance name
CLASSES = [
    ("ingress", re.compile(r"^u_lane\d+\.ingress_")),
    ("egress", re.compile(r"^u_egress\.")),
    ("lane", re.compile(r"^u_lane\d+\.")),
    ("centre", re.compile(r"^u_(link_fsm|cfg_decoder|reset_sync)")),
]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1].upper()
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net:
                connections[pin] = net
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def read_def(path):
    text = open(path).read()
    instances = {}
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        instances[name.replace("\\", "")] = (master, {})
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            inst = inst.replace("\\", "")
            if inst != "PIN" and inst in instances:
                instances[inst][1][pin] = net
    return instances


def main():
    parser = argparse.ArgumentParser(description="count hold delay cells by the class of the endpoint they serve")
    parser.add_argument("netlist", help="Verilog netlist, or DEF by its extension")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, for pin directions")
    arguments = parser.parse_args()

    lefs = []
    for path in arguments.lef:
        lefs += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    directions = pin_directions(lefs)
    read = read_def if arguments.netlist.endswith(".def") else read_netlist
    instances = read(arguments.netlist)
    if not instances or not directions:
        print(f"hold_census: nothing read ({len(instances)} instances, {len(directions)} LEF pins)")
        return 1

    loads = collections.defaultdict(list)
    outputs = {}
    unknown = set()
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            direction = directions.get((master, pin))
            if direction is None:
                unknown.add(f"{master}/{pin}")
            elif direction == "OUTPUT":
                outputs[name] = net
            else:
                loads[net].append(name)
    if unknown:
        print(f"hold_census: no direction for {len(unknown)} pins, such as {sorted(unknown)[:3]}")
        return 1

    def is_delay(name):
        master = instances[name][0]
        return bool(HOLD_NAME.match(name)) or (PORT_NAME.match(name) and DELAY_MASTER.match(master))

    # The class of the first register, port or module pin along the chain
    def classify(name, seen):
        for load in loads.get(outputs.get(name), []):
            if load in seen:
                continue
            seen.add(load)
            # Delay cells and logic are followed to the register or port
            if is_delay(load) or not (SEQUENTIAL.match(instances[load][0]) or PORT_NAME.match(load)
                                      or instances[load][0].startswith("d2d_module")):
                found = classify(load, seen)
                if found:
                    return found
                continue
            if instances[load][0].startswith("d2d_module"):
                return "module pin"
            if PORT_NAME.match(load):
                return "port buffer"
            for label, pattern in CLASSES:
                if pattern.match(load):
                    return label
            return "other"
        net = outputs.get(name)
        return "output port" if net and not loads.get(net) else None

    hold = collections.Counter()
    port = collections.Counter()
    for name, (master, _) in instances.items():
        if HOLD_NAME.match(name):
            hold[classify(name, {name}) or "none"] += 1
        elif PORT_NAME.match(name) and DELAY_MASTER.match(master):
            port[classify(name, {name}) or "none"] += 1

    print(f"{'endpoint class':16s} {'hold cells':>10s} {'port cells':>10s}")
    for label in sorted(set(hold) | set(port), key=lambda key: -(hold[key] + port[key])):
        print(f"{label:16s} {hold[label]:10d} {port[label]:10d}")
    total_hold = sum(hold.values())
    total_port = sum(port.values())
    print(f"{'total':16s} {total_hold:10d} {total_port:10d}")
    print(f"FIGURE hold_delay_cells {total_hold + total_port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
