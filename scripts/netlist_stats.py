#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_stats.py  Cell counts, threshold mix and area of a netlist
# -----------------------------------------------------------------------------
import collections
import glob
import os
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
SLVT_LIMIT = 0.25


def lef_sizes(platform_dir):
    sizes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def instances(netlist, top):
    text = open(netlist).read()
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule", text, re.S))
    if top not in modules:
        sys.exit(f"netlist_stats: no module {top} in {netlist}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    counts = collections.Counter()

    def walk(name, copies):
        for master, _ in pattern.findall(modules[name]):
            if master in keywords:
                continue
            if master in modules:
                walk(master, copies)
            else:
                counts[master] += copies

    walk(top, 1)
    return counts


def main():
    netlist, top, platform_dir = sys.argv[1:4]
    sizes = lef_sizes(platform_dir)
    counts = instances(netlist, top)

    total = sum(counts.values())
    flops = sum(n for m, n in counts.items() if FLOP.match(m))
    gates = sum(n for m, n in counts.items() if m.startswith("ICG"))
    macros = {m: n for m, n in counts.items() if not VT.search(m)}
    by_vt = collections.Counter()
    for master, n in counts.items():
        match = VT.search(master)
        if match:
            by_vt[match.group(1)] += n
    unknown = sorted(m for m in counts if m not in sizes)
    cell_area = sum(sizes.get(m, 0.0) * n for m, n in counts.items() if VT.search(m))
    macro_area = sum(sizes.get(m, 0.0) * n for m, n in macros.items())
    cells = sum(by_vt.values())
    slvt_share = by_vt["SL"] / cells if cells else 0.0

    print(f"total        {total}")
    print(f"std_cells    {cells}")
    print(f"flops        {flops}")
    print(f"clock_gates  {gates}")
    for tag, name in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print(f"{name:<12} {by_vt[tag]}")
    print(f"slvt_share   {slvt_share:.3f}")
    for master, n in sorted(macros.items()):
        print(f"macro        {master} {n}")
    print(f"cell_area    {cell_area:.1f}")
    print(f"macro_area   {macro_area:.1f}")
    if unknown:
        print(f"no LEF size  {' '.join(unknown)}")
    if slvt_share > SLVT_LIMIT:
        print(f"FAIL slvt_share {slvt_share:.3f} over {SLVT_LIMIT}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
