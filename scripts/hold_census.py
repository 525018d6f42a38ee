#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_census.py  Hold delay cells of a netlist by endpoint class
# -----------------------------------------------------------------------------
import argparse
import collections
import csv
import glob
import statistics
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


# ---- Causes -----------------------------------------------------------------
# From the per-cell table of flow/hold_census.tcl: the end that a cell
# serves, the start of that end's worst hold path at FF, and the clock
# arrivals (ps at FF) and branches of the launching and capturing registers.
HANDSHAKE_PORTS = {"fab_in_valid", "fab_out_ready"}
LANE_OF = re.compile(r"(?:u_lane|g_lane\\?\[|tap_|^)(\d)")


def cause_of(row):
    end, start = row["end"], row["start"]
    if end == "none" or start == "-":
        return "no end"
    pin = end.split("/")[-1] if end.startswith("pin:") else ""
    if pin == "SI":
        return "scan hop" if "/" in start else "scan-in port"
    if "/" not in start:
        if start in HANDSHAKE_PORTS:
            return "handshake"
        if start.startswith("fab_"):
            return "fabric input"
        return "other port"
    if row["launch_branch"] == "module":
        return "module pin to register" if end.startswith("pin:") and row["capture_branch"] != "-" else "module pin to port"
    if end.startswith("port:"):
        return "register to port"
    if row["capture_branch"] == "-":
        return "register to module pin"
    return "register to register"


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def print_causes(path):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        print(f"hold_census: {path} holds no cell")
        return 1
    unread = [row["cell"] for row in rows if row["end"] == "none" or row["start"] == "-"]
    table = collections.defaultdict(lambda: {"cells": 0, "ports": 0, "ends": set(), "launch": [], "capture": []})
    hops = collections.defaultdict(lambda: {"cells": 0, "ends": set(), "skew": []})
    for row in rows:
        cause = cause_of(row)
        entry = table[cause]
        entry["cells" if row["kind"] == "repair" else "ports"] += 1
        if row["end"] not in entry["ends"]:
            entry["ends"].add(row["end"])
            launch, capture = number(row["launch_arrival_ff"]), number(row["capture_arrival_ff"])
            if launch is not None:
                entry["launch"].append(launch)
            if capture is not None:
                entry["capture"].append(capture)
        if cause == "scan hop" and row["kind"] == "repair":
            launch, capture = number(row["launch_arrival_ff"]), number(row["capture_arrival_ff"])
            same = row["launch_branch"] == row["capture_branch"]
            later = capture is not None and launch is not None and capture > launch
            key = ("same branch" if same else "other branch") + (", capture later" if later else ", capture earlier or equal")
            hops[key]["cells"] += 1
            if row["end"] not in hops[key]["ends"]:
                hops[key]["ends"].add(row["end"])
                if later:
                    hops[key]["skew"].append(capture - launch)

    print(f"{'cause':24s} {'hold cells':>10s} {'port cells':>10s} {'ends':>6s} {'launch FF':>10s} {'capture FF':>10s}")
    for cause in sorted(table, key=lambda key: -(table[key]["cells"] + table[key]["ports"])):
        entry = table[cause]
        print(f"{cause:24s} {entry['cells']:10d} {entry['ports']:10d} {len(entry['ends']):6d} "
              f"{median(entry['launch']):>10s} {median(entry['capture']):>10s}")
    total_hold = sum(entry["cells"] for entry in table.values())
    total_port = sum(entry["ports"] for entry in table.values())
    print(f"{'total':24s} {total_hold:10d} {total_port:10d}")
    print("(launch and capture: median clock arrival at FF in ps over the class's ends)")
    print()
    print(f"{'scan hops':44s} {'hold cells':>10s} {'ends':>6s} {'capture - launch FF':>20s}")
    for key in sorted(hops, key=lambda key: -hops[key]["cells"]):
        entry = hops[key]
        print(f"{key:44s} {entry['cells']:10d} {len(entry['ends']):6d} {median(entry['skew']):>20s}")
    pairs = collections.Counter()
    for row in rows:
        if cause_of(row) == "scan hop" and row["kind"] == "repair" and row["launch_branch"] != row["capture_branch"]:
            kind = lambda branch: "gated" if "/" in branch else "root"
            pairs[f"{kind(row['launch_branch'])} -> {kind(row['capture_branch'])}"] += 1
    for pair, count in pairs.most_common():
        print(f"  other branch, {pair:34s} {count:10d}")
    fabric = [row for row in rows if cause_of(row) == "fabric input"]
    if fabric:
        lanes = collections.Counter(LANE_OF.search(row["end"].split(":", 1)[1]).group(1)
                                    if LANE_OF.search(row["end"].split(":", 1)[1]) else "?" for row in fabric
                                    if row["kind"] == "repair")
        print()
        print("fabric input hold cells by lane: " + ", ".join(f"{lane}: {lanes[lane]}" for lane in sorted(lanes)))
    if unread:
        print(f"hold_census: {len(unread)} cells reach no end with a hold path, such as {unread[:3]}")
        return 1
    print(f"FIGURE hold_delay_cells {total_hold + total_port}")
    return 0


# ---- Correlation ------------------------------------------------------------
# Each estimate's FF hold slack less the extraction's, over the ends that
# the extraction reads under 30 ps: tenth percentile, median, ninetieth.
ESTIMATES = ["placement", "global_route_placement_reference", "global_route"]


def print_correlation(path):
    rows = list(csv.DictReader(open(path)))
    close = [row for row in rows if row.get("extraction") and float(row["extraction"]) < 30]
    if not close:
        print(f"hold_census: {path} holds no end under 30 ps at extraction")
        return 1
    print(f"{'estimate less extraction, FF hold':52s} {'ends':>6s} {'p10':>7s} {'median':>7s} {'p90':>7s}")
    for estimate in ESTIMATES:
        for label, pattern in (("all", ""), ("fabric input registers", "ingress_"), ("egress", "u_egress")):
            values = sorted(float(row[estimate]) - float(row["extraction"]) for row in close
                            if row.get(estimate) and pattern in row["end"])
            if not values:
                continue
            print(f"{estimate + ', ' + label:52s} {len(values):6d} {values[len(values) // 10]:+7.1f} "
                  f"{statistics.median(values):+7.1f} {values[9 * len(values) // 10]:+7.1f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="count hold delay cells by the class of the endpoint they serve")
    parser.add_argument("netlist", nargs="?", help="Verilog netlist, or DEF by its extension")
    parser.add_argument("--causes", help="per-cell table of flow/hold_census.tcl, summed by cause")
    parser.add_argument("--correlation", help="per-end table of flow/top_correlation.tcl, against the extraction")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, for pin directions")
    arguments = parser.parse_args()
    if arguments.causes:
        return print_causes(arguments.causes)
    if arguments.correlation:
        return print_correlation(arguments.correlation)
    if not arguments.netlist:
        parser.error("a netlist, or --causes")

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
