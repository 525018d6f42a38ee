#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py  Design targets outside the sign-off checks
# -----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import pathlib
import re
import subprocess
import sys

MODULE_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT = 0.25
# Release 1.2 recovers the top's hold delay cells and keeps its power.
HOLD_CELL_LIMIT = 6500
POWER_LIMIT_MW = 313.2172
LATENCY_LIMITS = {
    "fabric_to_phy_cycles": 6,
    "fifo_to_fabric_cycles": 7,
    "replay_cycles": 6,
}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLER = re.compile(r"^FILLER")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
HOLD_NAME = re.compile(r"^hold(_pad)?\d*$")
PORT_NAME = re.compile(r"^port_buffer_\d+$")
DELAY_MASTER = re.compile(r"^HB\dxp67_")
HERE = pathlib.Path(__file__).resolve().parent


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:24s} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# ---- Layout readers ---------------------------------------------------------
def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
                name = None
    return sizes, sites


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(site, float(x) / units, float(y) / units, int(count))
            for site, x, y, count in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None
            components.append((match.group(1), match.group(2), location))
    return die, rows, components


def core_box(rows, sites):
    boxes = []
    for site, x, y, count in rows:
        width, height = sites[site]
        boxes.append((x, y, x + count * width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def vt_counts(components):
    counts = {"L": 0, "R": 0, "SL": 0}
    for _, master, _ in components:
        match = VT.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    return counts


# ---- Checks -----------------------------------------------------------------
def check_utilization(results, module_def, sizes, sites):
    die, rows, components = read_def(module_def)
    missing = sorted({master for _, master, _ in components if master not in sizes})
    if missing or not rows:
        results.report("module_utilization", False, f"{module_def}: no size for {', '.join(missing[:5]) or 'rows'}")
        return components
    # Fill cells of a finished layout take no part in utilization.
    cell_area = macro_area = 0.0
    for _, master, _ in components:
        if FILLER.match(master):
            continue
        width, height = sizes[master]
        if VT.search(master):
            cell_area += width * height
        else:
            macro_area += width * height
    left, bottom, right, top = core_box(rows, sites)
    core_area = (right - left) * (top - bottom)
    utilization = (cell_area + macro_area) / core_area
    results.report("module_utilization", abs(utilization - MODULE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.3f} (cells {cell_area:.1f} + macros {macro_area:.1f} over core "
                   f"{core_area:.1f} um2; target {MODULE_UTILIZATION:.2f} +- {UTILIZATION_TOLERANCE:.2f})")
    return components


def check_channels(results, top_def, sizes, block):
    die, rows, components = read_def(top_def)
    blocks = []
    for name, master, location in components:
        if master != block:
            continue
        if location is None or master not in sizes:
            results.report("top_channels", False, f"{name} has no placement or size")
            return components
        x, y, orientation = location
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((x, y, x + width, y + height, name))
    if len(blocks) < 2:
        results.report("top_channels", False, f"{top_def}: {len(blocks)} {block} instances")
        return components

    # Modules stand in one row, so channels are the x gaps between
    # neighbours and the spaces at the west, east and south edges.
    blocks.sort()
    gaps = [(right_block[0] - left_block[2], f"{left_block[4]} to {right_block[4]}")
            for left_block, right_block in zip(blocks, blocks[1:])]
    gaps.append((blocks[0][0] - die[0], f"west edge to {blocks[0][4]}"))
    gaps.append((die[2] - blocks[-1][2], f"{blocks[-1][4]} to east edge"))
    gaps.append((min(b[1] for b in blocks) - die[1], "south edge"))
    widest, where = max(gaps)
    between = [gap for gap, _ in gaps[:len(blocks) - 1]]
    results.report("top_channels", widest <= CHANNEL_LIMIT_UM and min(between) >= 0,
                   f"widest {widest:.3f} um ({where}); between modules {min(between):.3f} to "
                   f"{max(between):.3f} um; limit {CHANNEL_LIMIT_UM:.1f} um")
    north = die[3] - max(b[3] for b in blocks)
    print(f"note {'top_north_strip':24s} {north:.3f} um above the modules, where the top's lane logic is placed")
    return components


def check_slvt(results, module_components, top_components, copies):
    levels = []
    if module_components is not None:
        levels.append(("module", vt_counts(module_components)))
    else:
        results.report("slvt_share_module", False, "needs the module layout")
    if top_components is not None:
        levels.append(("top_own", vt_counts(top_components)))
    if module_components is not None and top_components is not None:
        module_counts, top_counts = levels[0][1], levels[1][1]
        levels.append(("design", {vt: top_counts[vt] + copies * module_counts[vt] for vt in module_counts}))
    for level, counts in levels:
        total = sum(counts.values())
        share = counts["SL"] / total if total else 1.0
        results.report(f"slvt_share_{level}", total > 0 and share <= SLVT_LIMIT,
                       f"{share:.3f} of {total} cells (LVT {counts['L']}, RVT {counts['R']}, "
                       f"SLVT {counts['SL']}; limit {SLVT_LIMIT:.2f})")


# Hold repair's cells and the port cells that are delay cells by master
def check_hold_cells(results, top_components):
    if top_components is None:
        results.report("top_hold_cells", False, "needs the top layout")
        return
    repair = sum(1 for name, _, _ in top_components if HOLD_NAME.match(name))
    ports = sum(1 for name, master, _ in top_components if PORT_NAME.match(name) and DELAY_MASTER.match(master))
    total = repair + ports
    results.report("top_hold_cells", 0 < total <= HOLD_CELL_LIMIT,
                   f"{total} delay cells ({repair} from hold repair, {ports} port cells); limit {HOLD_CELL_LIMIT}")


def check_power(results, report):
    if report is None:
        results.report("top_power", False, "no top sign-off report given")
        return
    try:
        power = json.load(open(report))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        results.report("top_power", False, f"{report}: no power_mw ({error})")
        return
    results.report("top_power", 0 < power <= POWER_LIMIT_MW,
                   f"{power:.1f} mW at TT from the workload ({report}); limit {POWER_LIMIT_MW} mW")


def check_unchanged_cells(results, reports):
    """Release 1.3 is a metal-only ECO: the frozen check of each level's
    whole sign-off run must pass and count no changed cell."""
    if not reports:
        results.report("eco_cells_unchanged", False, "no whole sign-off report given")
        return
    for path in reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
            level = report["name"]
            frozen = report["checks"]["frozen"]
            counts = {name: frozen["figures"][name]["value"]
                      for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            results.report("eco_cells_unchanged", False, f"{path}: no frozen figures ({error})")
            continue
        changed = sum(counts.values())
        text = ", ".join(f"{name} {value}" for name, value in counts.items())
        results.report(f"eco_cells_unchanged_{level}", frozen.get("status") == "pass" and changed == 0,
                       f"frozen {frozen.get('status')}: {text}")


def check_no_64x256(results, paths):
    if not paths:
        results.report("no_64x256", False, "no view given")
        return
    run = subprocess.run([sys.executable, str(HERE / "check_no_64x256.py"), *paths],
                         capture_output=True, text=True)
    lines = run.stdout.strip().splitlines() or [run.stderr.strip()]
    for line in lines[:-1]:
        print(f"     {line}")
    results.report("no_64x256", run.returncode == 0, lines[-1] if lines else "no output")


def check_latencies(results, reports, logs):
    values = {name: [] for name in LATENCY_LIMITS}
    sources = []
    for path in reports:
        try:
            figures = json.load(open(path)).get("figures", {})
        except (OSError, ValueError) as error:
            results.report("latency_sources", False, f"{path}: {error}")
            continue
        sources.append(path)
        for name in LATENCY_LIMITS:
            for key in (f"bench_{name}", name):
                if key in figures:
                    values[name].append((float(figures[key]), path))
                    break
    for path in logs:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            results.report("latency_sources", False, f"{path}: {error}")
            continue
        sources.append(path)
        for name, value in re.findall(r"^FIGURE\s+(\w+)\s+(-?[\d.]+)", text, re.M):
            if name in values:
                values[name].append((float(value), path))
    if not sources:
        results.report("latency_sources", False, "no sign-off report or bench log given")

    # A negative figure is the bench's mark of a latency it did not measure.
    for name, limit in LATENCY_LIMITS.items():
        found = values[name]
        if not found:
            results.report(name, False, f"not found in {len(sources)} source(s); limit {limit}")
            continue
        worst, where = max(found)
        if any(value < 0 for value, _ in found):
            results.report(name, False, f"not measured ({os.path.basename(where)} gives {worst:g}); limit {limit}")
            continue
        results.report(name, worst <= limit, f"{worst:g} cycles, worst of {len(found)} ({where}); limit {limit}")


# ---- Main -------------------------------------------------------------------
def existing(paths, results, name):
    found = []
    for path in paths:
        if os.path.exists(path):
            found.append(path)
        else:
            results.report(name, False, f"missing {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--module-def", required=True, help="placed module, for utilization")
    parser.add_argument("--module-vt-def", help="module layout for the threshold mix; default --module-def")
    parser.add_argument("--module-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--view", action="append", default=[], help="file or folder for the 64x256 check")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json")
    parser.add_argument("--top-report", help="the top's whole sign-off report.json, for power")
    parser.add_argument("--bench-log", action="append", default=[], help="bench log with FIGURE lines")
    parser.add_argument("--frozen-report", action="append", default=[],
                        help="a level's whole sign-off report.json with its frozen check")
    arguments = parser.parse_args()

    results = Results()
    lefs = glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
    if not lefs:
        results.report("platform_lefs", False, f"no LEF in {arguments.lef_dir}")
    if os.path.exists(arguments.module_lef):
        lefs.append(arguments.module_lef)
    sizes, sites = lef_sizes(lefs)
    block = "d2d_module"

    module_components = top_components = None
    if os.path.exists(arguments.module_def):
        module_components = check_utilization(results, arguments.module_def, sizes, sites)
    else:
        results.report("module_utilization", False, f"missing {arguments.module_def}")
    vt_def = arguments.module_vt_def or arguments.module_def
    if vt_def != arguments.module_def:
        module_components = read_def(vt_def)[2] if os.path.exists(vt_def) else None
    if module_components is not None:
        print(f"note {'threshold_mix_from':24s} {vt_def}")
    if os.path.exists(arguments.top_def) and block in sizes:
        top_components = check_channels(results, arguments.top_def, sizes, block)
        top_components = [c for c in top_components if c[1] != block]
    else:
        results.report("top_channels", False,
                       f"missing {arguments.top_def if not os.path.exists(arguments.top_def) else arguments.module_lef}")
    check_slvt(results, module_components, top_components, arguments.copies)
    if module_components is None or top_components is None:
        results.report("slvt_share_design", False, "needs the placed module and top")

    check_hold_cells(results, top_components)
    top_report = arguments.top_report
    if top_report is not None and not os.path.exists(top_report):
        results.report("top_power", False, f"missing {top_report}")
    else:
        check_power(results, top_report)

    check_unchanged_cells(results, existing(arguments.frozen_report, results, "eco_cells_unchanged"))
    check_no_64x256(results, existing(arguments.view, results, "no_64x256"))
    check_latencies(results, existing(arguments.report, results, "latency_sources"),
                    existing(arguments.bench_log, results, "latency_sources"))

    print(f"check_targets: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
