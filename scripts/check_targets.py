#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py  Design targets outside the sign-off checks
# -----------------------------------------------------------------------------
import argparse
import glob
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

import netlist_stats
import spare_map

MODULE_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT = 0.25

# Release 1.5 lays the top out again and keeps release 1.4's module. Its
# targets come from release 1.4's figures (record release_v1_4): the top's
# setup at SS and hold at FF may fall by 2 ps at most, hold at SS and flat
# hold at SS need sign-off's zero, flat hold at FF and the module's hold at
# FF 5 ps, no rail's IR drop may rise by more than 0.01 percentage point,
# power may not rise, and the top's hold delay cells may not exceed
# release 1.3's 4,781. The module's figures stay those of release 1.3's
# bounds, which its unchanged layout meets.
HOLD_CELL_LIMIT = 4781
POWER_LIMIT_MW = 311.618
PORT_SKEW_LIMIT_PS = 43.0
IR_RISE_PCT = 0.01
# Release 1.3 read flat setup with the reference pin as the port reference,
# so flat setup at SS is judged on that reading (make flat-timing
# FLAT_PORT_REFERENCE=pin), and the other flat items on the default one.
SLACK_TARGETS_PS = {
    "module": {("setup", "SS"): ("release 1.3", 38.7, 36.7), ("hold", "SS"): ("release 1.3", 25.7, 23.7),
               ("hold", "FF"): ("release 1.3", 5.9, 5.0)},
    "top":    {("setup", "SS"): ("release 1.4", 36.1, 34.1), ("hold", "SS"): ("release 1.4", 39.5, 0.0),
               ("hold", "FF"): ("release 1.4", 9.6, 7.6)},
    "flat":   {("setup", "SS"): ("release 1.3", 28.3, 26.3), ("hold", "SS"): ("release 1.4", 30.4, 0.0),
               ("hold", "FF"): ("release 1.4", 7.1, 5.0)},
}
REFERENCE_IR_PCT = {
    "module": ("release 1.3", {"VDD": 0.458, "VSS": 0.449}),
    "top":    ("release 1.4", {"VDD": 2.2496, "VSS": 2.427}),
}
TIMING_MODE = "func"
LATENCY_LIMITS = {
    "fabric_to_phy_cycles": 6,
    "fifo_to_fabric_cycles": 7,
    "replay_cycles": 6,
}

# ---- Grades -----------------------------------------------------------------
# A grade's levels are judged against its own limits, with no release
# reference, and its item names carry the grade as a suffix.
GRADE_TARGETS = {
    "1g2": {
        "slack_floor_ps": {("setup", "SS"): 0.0, ("hold", "SS"): 0.0, ("hold", "FF"): 5.0},
        "ir_limit_pct": {"module": 0.5, "top": 2.5},
        "power_limit_mw": 389.0,
        "cell_limit": {"module": 48000, "top": 28000},
        "throughput_gbps": 2457,
        "window_flits": 64,
    },
}
IR_RAILS = ("VDD", "VSS")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILLER = re.compile(r"^FILLER")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
HOLD_NAME = re.compile(r"^hold(_pad)?\d*$")
PORT_NAME = re.compile(r"^port_buffer_\d+$")
DELAY_MASTER = re.compile(r"^HB\dxp67_")
HERE = pathlib.Path(__file__).resolve().parent


class Results:
    def __init__(self, pending=None, grade=None):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending or {}
        self.failed_names = set()
        self.suffix = f"_{grade}" if grade else ""
        self.width = 24 + len(self.suffix)

    def report(self, name, ok, text):
        name += self.suffix
        if not ok and name in self.pending:
            print(f"OPEN {name:{self.width}s} {text} (pending: {self.pending[name]})")
            self.open += 1
            self.failed_names.add(name)
            return
        print(f"{'PASS' if ok else 'FAIL'} {name:{self.width}s} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failed_names.add(name)

    def stale_rows(self):
        """Pending rows under which nothing failed, which must go."""
        for name in sorted(set(self.pending) - self.failed_names):
            item = name[:len(name) - len(self.suffix)]
            self.report(f"pending_{item}", False, "a pending row under which nothing fails")


def grade_of(name):
    return next((grade for grade in GRADE_TARGETS if name.endswith(f"_{grade}")), None)


def read_pending(path, grade=None):
    """The project's own rows of the pending list, keys without a colon, that
    belong to the grade checked."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0] and grade_of(words[0]) == grade:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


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
    # Fill cells of a finished layout take no part in utilization. The
    # outline was sized from the logic alone, so the spare cells, which came
    # with the fixed outline of release 1.3, are counted apart.
    cell_area = macro_area = spare_area = 0.0
    for name, master, _ in components:
        if FILLER.match(master):
            continue
        width, height = sizes[master]
        if name.startswith("spare_"):
            spare_area += width * height
        elif VT.search(master):
            cell_area += width * height
        else:
            macro_area += width * height
    left, bottom, right, top = core_box(rows, sites)
    core_area = (right - left) * (top - bottom)
    utilization = (cell_area + macro_area) / core_area
    with_spares = (cell_area + macro_area + spare_area) / core_area
    results.report("module_utilization", abs(utilization - MODULE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.3f} (cells {cell_area:.1f} + macros {macro_area:.1f} over core "
                   f"{core_area:.1f} um2; target {MODULE_UTILIZATION:.2f} +- {UTILIZATION_TOLERANCE:.2f}); "
                   f"{with_spares:.3f} with the spares' {spare_area:.1f} um2")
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
    print(f"note {'top_north_strip':{results.width}s} {north:.3f} um above the modules, where the top's lane logic is placed")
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


# LVT has no limit. Its share is an item so that a layout whose share
# cannot be computed fails.
def check_lvt(results, module_components, top_components, copies):
    module_counts = vt_counts(module_components) if module_components is not None else None
    top_counts = vt_counts(top_components) if top_components is not None else None
    design_counts = None
    if module_counts and top_counts and sum(module_counts.values()) and sum(top_counts.values()):
        design_counts = {vt: top_counts[vt] + copies * module_counts[vt] for vt in module_counts}
    levels = (("module", module_counts, "the module layout"), ("top_own", top_counts, "the top layout"),
              ("design", design_counts, "logic cells at both levels"))
    for level, counts, needs in levels:
        total = sum(counts.values()) if counts else 0
        if not total:
            results.report(f"lvt_share_{level}", False,
                           f"cannot compute: {'no logic cell in' if counts else 'needs'} {needs}")
            continue
        results.report(f"lvt_share_{level}", True,
                       f"{counts['L'] / total:.3f} of {total} cells ({counts['L']} LVT); no limit")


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


# ---- Sign-off figures -------------------------------------------------------
def load_report(path, results, items):
    """A level's whole sign-off report, or None with each item failed."""
    if path is None or not os.path.exists(path):
        for name in items:
            results.report(name, False, f"cannot read {path or 'the sign-off report'}: not given or missing")
        return None
    try:
        with open(path) as handle:
            report = json.load(handle)
        if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
            raise ValueError("no figures or checks")
        return report
    except (OSError, ValueError, AttributeError) as error:
        for name in items:
            results.report(name, False, f"cannot read {path}: {error}")
        return None


def slack_targets(grade):
    """Each level's floor at each check and corner, with the reference the
    floor comes from, if any."""
    if grade:
        floors = GRADE_TARGETS[grade]["slack_floor_ps"]
        return {level: {key: (None, floor) for key, floor in floors.items()} for level in ("module", "top", "flat")}
    return {level: {key: (f"{release} {before:+.1f} ps", floor) for key, (release, before, floor) in targets.items()}
            for level, targets in SLACK_TARGETS_PS.items()}


def ir_targets(grade):
    if grade:
        return {level: {rail: (None, limit) for rail in IR_RAILS}
                for level, limit in GRADE_TARGETS[grade]["ir_limit_pct"].items()}
    return {level: {rail: (f"{release} {before:.4f}%", before + IR_RISE_PCT) for rail, before in rails.items()}
            for level, (release, rails) in REFERENCE_IR_PCT.items()}


def judge_slack(results, targets, level, check, corner, slack_ps, where):
    name = f"{check}_{corner.lower()}_{level}"
    reference, floor = targets[level][(check, corner)]
    results.report(name, slack_ps >= floor,
                   f"{slack_ps:+.1f} ps ({where}); {reference + ', ' if reference else ''}at least {floor:+.1f} ps")


def slack_items(targets, level):
    return [f"{check}_{corner.lower()}_{level}" for check, corner in targets[level]]


def check_level_slack(results, targets, level, report, path):
    for check, corner in targets[level]:
        key = f"{check}_slack_{TIMING_MODE}_{corner}_ns"
        value = report["figures"].get(key)
        if not isinstance(value, (int, float)):
            results.report(f"{check}_{corner.lower()}_{level}", False, f"cannot read {key} in {path}")
            continue
        judge_slack(results, targets, level, check, corner, 1000 * value,
                    f"{key} of {os.path.basename(os.path.dirname(path)) or path}")


def check_flat_slack(results, targets, summaries, pin_summaries=()):
    """Worst slack of each flat timing run, from the line its summary holds.
    A run read with the reference pin as the port reference replaces the
    default reading of its check and corner."""
    found = {}
    for path in list(summaries) + list(pin_summaries):
        try:
            text = open(path).read()
        except OSError as error:
            results.report("flat_timing", False, f"cannot read {path}: {error}")
            continue
        match = re.search(r"^flat (ss|ff) (setup|hold): worst (\S+) ps", text, re.M)
        if match:
            reading = "reference pin" if path in pin_summaries else "reference arrival"
            found[(match.group(2), match.group(1).upper())] = (match.group(3), path, reading)
    for check, corner in targets["flat"]:
        name = f"{check}_{corner.lower()}_flat"
        if (check, corner) not in found:
            results.report(name, False, f"cannot read flat {corner.lower()} {check}: no summary among {len(summaries)} given")
            continue
        worst, path, reading = found[(check, corner)]
        # A run that lists no end within its report's bound prints 'none'.
        try:
            slack_ps = float(worst)
        except ValueError:
            results.report(name, False, f"cannot read the worst slack in {path} (gives '{worst}')")
            continue
        judge_slack(results, targets, "flat", check, corner, slack_ps, f"{os.path.basename(path)}, {reading}")


def check_port_skew(results, report, path):
    value = report["figures"].get("port_skew_ns")
    if not isinstance(value, (int, float)):
        results.report("port_skew_top", False, f"cannot read port_skew_ns in {path}")
        return
    results.report("port_skew_top", 1000 * value <= PORT_SKEW_LIMIT_PS,
                   f"{1000 * value:.1f} ps, largest of every mode, corner and clock; limit {PORT_SKEW_LIMIT_PS:.1f} ps")


def ir_items(targets, level):
    return [f"ir_{rail.lower()}_{level}" for rail in targets[level]]


def check_ir(results, targets, level, report, path):
    items = {item.get("name"): item for item in report["checks"].get("ir", {}).get("items", [])}
    for rail, (reference, limit) in targets[level].items():
        name = f"ir_{rail.lower()}_{level}"
        item = items.get(f"drop/{rail}")
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", "")) if item else None
        if not match:
            results.report(name, False, f"cannot read the ir item drop/{rail} in {path}")
            continue
        drop = float(match.group(1))
        results.report(name, drop <= limit + 1e-9,
                       f"{drop:.4f}% ({item.get('status')} in sign-off); "
                       f"{reference + ', ' if reference else ''}at most {limit:.4f}%")


def power_corner(report):
    for item in report["checks"].get("power", {}).get("items", []):
        match = re.search(r"corner (\S+)", item.get("text", "")) if item.get("name") == "total" else None
        if match:
            return match.group(1)
    return "the power check's corner"


# Release 1.4's figure already holds the spares, so the limit is that
# figure at the workload and corner of the power check.
def check_power(results, top_report, top_path):
    power = top_report["figures"].get("power_mw")
    if not isinstance(power, (int, float)):
        results.report("top_power", False, f"cannot read power_mw in {top_path}")
        return
    results.report("top_power", 0 < power <= POWER_LIMIT_MW,
                   f"{power:.3f} mW at {power_corner(top_report)} from the workload; release 1.4 {POWER_LIMIT_MW} mW")


# The grade's limit is on the whole block at TT. The module's own figure is
# printed beside it.
def check_grade_power(results, grade, top_report, top_path, module_report):
    limit = GRADE_TARGETS[grade]["power_limit_mw"]
    power = top_report["figures"].get("power_mw")
    if not isinstance(power, (int, float)):
        results.report("top_power", False, f"cannot read power_mw in {top_path}")
        return
    module_power = module_report["figures"].get("power_mw") if module_report is not None else None
    module_text = f"module {module_power:.3f} mW" if isinstance(module_power, (int, float)) else "module not read"
    corner = power_corner(top_report)
    results.report("top_power", 0 < power <= limit and corner == "TT",
                   f"{power:.3f} mW at {corner} from the workload ({module_text}); at TT, limit {limit:.1f} mW")


# ---- Cells ------------------------------------------------------------------
# Standard cells of a level's synthesized netlist. The top's netlist holds
# the module as one hard cell, so only the top's own logic is counted.
def check_cells(results, level, netlist, design, limit, report):
    name = f"cells_{level}"
    if netlist is None or not os.path.exists(netlist):
        results.report(name, False, f"cannot read the synthesized netlist: {netlist or 'not given'}")
        return
    # netlist_stats stops with SystemExit on a netlist that lacks the design.
    try:
        counts = netlist_stats.instances(netlist, design)
    except (OSError, SystemExit) as error:
        results.report(name, False, f"cannot read {netlist}: {error}")
        return
    cells = sum(count for master, count in counts.items() if netlist_stats.VT.search(master))
    others = sum(counts.values()) - cells
    figure = report["figures"].get("synth_cells") if report is not None else None
    text = f"{cells} cells in {netlist} ({others} macros aside)"
    if isinstance(figure, (int, float)):
        text += f", sign-off counts {figure:g}"
    results.report(name, 0 < cells <= limit, f"{text}; limit {limit}")


# ---- Module identity --------------------------------------------------------
# The module of release 1.5 is release 1.4's. Each of its final files must
# have the SHA-256 that the reference list gives for its name.
def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_module_unchanged(results, sums_path, files):
    if not sums_path:
        results.report("module_unchanged", False, "no reference list given")
        return
    try:
        expected = {}
        for line in open(sums_path):
            if line.strip() and not line.startswith("#"):
                digest, name = line.split()
                expected[name] = digest
    except (OSError, ValueError) as error:
        results.report("module_unchanged", False, f"cannot read {sums_path}: {error}")
        return
    given = {}
    for entry in files:
        name, _, path = entry.partition("=")
        given[name] = path
    faults = []
    for name, digest in sorted(expected.items()):
        path = given.get(name)
        if path is None:
            faults.append(f"{name} not given")
        elif not os.path.exists(path):
            faults.append(f"{name} missing at {path}")
        elif sha256_of(path) != digest:
            faults.append(f"{name} differs ({sha256_of(path)[:16]} for {digest[:16]})")
    faults += [f"{name} has no reference" for name in sorted(set(given) - set(expected))]
    results.report("module_unchanged", bool(expected) and not faults,
                   f"{len(expected) - len(faults)} of {len(expected)} files equal release 1.4's"
                   + (f"; {'; '.join(faults[:3])}" if faults else ""))


# ---- Spares -----------------------------------------------------------------
def check_spares(results, level, def_path, masters, planned):
    count_name, coverage_name = f"spare_count_{level}", f"spare_coverage_{level}"
    try:
        if def_path is None or not os.path.exists(def_path):
            raise spare_map.LayoutError(f"missing {def_path}")
        survey = spare_map.survey(def_path, masters, level)
    except (spare_map.LayoutError, ValueError) as error:
        results.report(count_name, False, f"cannot read: {error}")
        results.report(coverage_name, False, f"cannot read: {error}")
        return
    complete, groups = len(survey.complete_groups), len(survey.groups)
    text = f"{complete} of {groups} groups complete, {len(survey.spares)} spare cells; "
    text += f"planned {planned}" if planned is not None else "no planned count given"
    broken = survey.incomplete_groups
    if broken:
        text += "; " + "; ".join(f"{group.name}: {', '.join(group.faults[:2])}" for group in broken[:3])
    results.report(count_name, planned is not None and planned > 0 and complete >= planned, text)
    for name, passed, text in spare_map.verdicts(survey):
        if name == "spare_coverage":
            results.report(coverage_name, passed, text)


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


# Each bench figure's bounds: least, most and unit. A grade adds the
# throughput at its period and the replay window.
def bench_limits(grade):
    limits = {name: (None, limit, "cycles") for name, limit in LATENCY_LIMITS.items()}
    if grade:
        targets = GRADE_TARGETS[grade]
        limits["tx_gbps"] = (targets["throughput_gbps"], None, "Gb/s")
        limits["rx_gbps"] = (targets["throughput_gbps"], None, "Gb/s")
        limits["window_flits"] = (targets["window_flits"], targets["window_flits"], "flits")
    return limits


def bounds_text(least, most):
    if least is None:
        return f"limit {most}"
    if most is None:
        return f"at least {least}"
    return f"exactly {least}" if least == most else f"{least} to {most}"


def check_latencies(results, limits, reports, logs):
    values = {name: [] for name in limits}
    sources = []
    for path in reports:
        try:
            figures = json.load(open(path)).get("figures", {})
        except (OSError, ValueError) as error:
            results.report("latency_sources", False, f"{path}: {error}")
            continue
        sources.append(path)
        for name in limits:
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

    # A negative figure is the bench's mark of a figure it did not measure.
    for name, (least, most, unit) in limits.items():
        bounds = bounds_text(least, most)
        found = values[name]
        if not found:
            results.report(name, False, f"not found in {len(sources)} source(s); {bounds}")
            continue
        if least is None:
            worst, where = max(found)
        elif most is None:
            worst, where = min(found)
        else:
            worst, where = max(found, key=lambda entry: max(least - entry[0], entry[0] - most))
        if any(value < 0 for value, _ in found):
            results.report(name, False, f"not measured ({os.path.basename(where)} gives {worst:g}); {bounds}")
            continue
        within = (least is None or worst >= least) and (most is None or worst <= most)
        results.report(name, within, f"{worst:g} {unit}, worst of {len(found)} ({where}); {bounds}")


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
    parser.add_argument("--grade", choices=sorted(GRADE_TARGETS), help="judge a grade's levels against its own limits")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--module-def", required=True, help="placed module, for utilization")
    parser.add_argument("--module-vt-def", help="module layout for the threshold mix; default --module-def")
    parser.add_argument("--module-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-vt-def", help="top layout for the threshold mix; default --top-def")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--view", action="append", default=[], help="file or folder for the 64x256 check")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json")
    parser.add_argument("--module-report", help="the module's whole sign-off report.json")
    parser.add_argument("--top-report", help="the top's whole sign-off report.json")
    parser.add_argument("--flat-summary", action="append", default=[], help="summary of a flat timing run")
    parser.add_argument("--flat-pin-summary", action="append", default=[],
                        help="summary of a flat timing run with the reference pin as the port reference")
    parser.add_argument("--bench-log", action="append", default=[], help="bench log with FIGURE lines")
    parser.add_argument("--module-spare-def", help="module layout for the spares; default the threshold mix's")
    parser.add_argument("--top-spare-def", help="top layout for the spares; default --top-def")
    parser.add_argument("--module-spare-groups", type=int, help="planned spare groups of the module")
    parser.add_argument("--top-spare-groups", type=int, help="planned spare groups of the top")
    parser.add_argument("--pending", help="pending list whose project rows turn a failure into an open item")
    parser.add_argument("--module-sums", help="SHA-256 list of the module's files in the reference release")
    parser.add_argument("--module-file", action="append", default=[], help="NAME=PATH of a module file to compare")
    parser.add_argument("--module-netlist", help="the module's synthesized netlist, for a grade's cell count")
    parser.add_argument("--top-netlist", help="the top's synthesized netlist, for a grade's cell count")
    arguments = parser.parse_args()
    grade = arguments.grade
    if grade and (arguments.module_sums or arguments.module_file):
        parser.error("a grade has no reference list of the module's files")

    pending = {}
    if arguments.pending:
        if not os.path.exists(arguments.pending):
            Results(grade=grade).report("pending", False, f"missing {arguments.pending}")
            return 1
        pending = read_pending(arguments.pending, grade)
    results = Results(pending, grade)
    lefs = glob.glob(os.path.join(arguments.lef_dir, "*.lef"))
    if not lefs:
        results.report("platform_lefs", False, f"no LEF in {arguments.lef_dir}")
    if os.path.exists(arguments.module_lef):
        lefs.append(arguments.module_lef)
    sizes, sites = lef_sizes(lefs)
    block = "d2d_module"
    top = "pibgorn_d2d"

    module_components = top_components = None
    if os.path.exists(arguments.module_def):
        module_components = check_utilization(results, arguments.module_def, sizes, sites)
    else:
        results.report("module_utilization", False, f"missing {arguments.module_def}")
    vt_def = arguments.module_vt_def or arguments.module_def
    if vt_def != arguments.module_def:
        module_components = read_def(vt_def)[2] if os.path.exists(vt_def) else None
    if module_components is not None:
        print(f"note {'threshold_mix_from':{results.width}s} {vt_def}")
    if os.path.exists(arguments.top_def) and block in sizes:
        top_components = check_channels(results, arguments.top_def, sizes, block)
        top_components = [c for c in top_components if c[1] != block]
    else:
        results.report("top_channels", False,
                       f"missing {arguments.top_def if not os.path.exists(arguments.top_def) else arguments.module_lef}")
    top_vt_components = top_components
    top_vt_def = arguments.top_vt_def or arguments.top_def
    if top_vt_def != arguments.top_def:
        top_vt_components = None
        if os.path.exists(top_vt_def):
            top_vt_components = [c for c in read_def(top_vt_def)[2] if c[1] != block]
            print(f"note {'top_threshold_mix_from':{results.width}s} {top_vt_def}")
    check_slvt(results, module_components, top_vt_components, arguments.copies)
    if grade and top_vt_components is None:
        results.report("slvt_share_top_own", False, "needs the top layout")
    if module_components is None or top_vt_components is None:
        results.report("slvt_share_design", False, "needs the placed module and top")
    if grade:
        check_lvt(results, module_components, top_vt_components, arguments.copies)

    check_hold_cells(results, top_components)
    if not grade:
        check_module_unchanged(results, arguments.module_sums, arguments.module_file)

    # Spares
    masters = spare_map.read_lefs(lefs)
    check_spares(results, "module", arguments.module_spare_def or vt_def, masters, arguments.module_spare_groups)
    check_spares(results, "top", arguments.top_spare_def or arguments.top_def, masters, arguments.top_spare_groups)

    # Sign-off figures against the release targets or the grade's limits
    slack = slack_targets(grade)
    ir = ir_targets(grade)
    module_report = load_report(arguments.module_report, results, slack_items(slack, "module") + ir_items(ir, "module"))
    if module_report is not None:
        check_level_slack(results, slack, "module", module_report, arguments.module_report)
        check_ir(results, ir, "module", module_report, arguments.module_report)
    top_report = load_report(arguments.top_report, results,
                             slack_items(slack, "top") + ["port_skew_top"] + ir_items(ir, "top") + ["top_power"])
    if top_report is not None:
        check_level_slack(results, slack, "top", top_report, arguments.top_report)
        check_port_skew(results, top_report, arguments.top_report)
        check_ir(results, ir, "top", top_report, arguments.top_report)
        if grade:
            check_grade_power(results, grade, top_report, arguments.top_report, module_report)
        else:
            check_power(results, top_report, arguments.top_report)
    check_flat_slack(results, slack, arguments.flat_summary, arguments.flat_pin_summary)

    # Synthesized cells of a grade
    if grade:
        limits = GRADE_TARGETS[grade]["cell_limit"]
        check_cells(results, "module", arguments.module_netlist, block, limits["module"], module_report)
        check_cells(results, "top", arguments.top_netlist, top, limits["top"], top_report)

    check_no_64x256(results, existing(arguments.view, results, "no_64x256"))
    check_latencies(results, bench_limits(grade), existing(arguments.report, results, "latency_sources"),
                    existing(arguments.bench_log, results, "latency_sources"))

    results.stale_rows()
    print(f"check_targets: {results.passed} passed, {results.failed} failed, {results.open} open")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
