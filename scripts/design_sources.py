#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_sources.py  RTL file list of one level
# -----------------------------------------------------------------------------
import glob
import json
import os
import sys

KEYS = ("sources", "rtl", "files", "verilog")


def listed(design):
    path = os.path.join("designs", f"{design}.json")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        config = json.load(handle)
    for key in KEYS:
        value = config.get(key)
        if isinstance(value, dict):
            value = next((value[k] for k in KEYS if k in value), None)
        if isinstance(value, list) and value:
            return value
    sys.exit(f"design_sources: {path} lists no sources under {', '.join(KEYS)}")


def main():
    design = sys.argv[1]
    sources = listed(design)
    if sources is None:
        # Before the design list exists, every RTL file is read and the
        # top is picked by name.
        sources = sorted(glob.glob("rtl/*.v") + glob.glob("rtl/*.sv"))
    missing = [s for s in sources if not os.path.isfile(s)]
    if not sources or missing:
        sys.exit(f"design_sources: missing sources for {design}: {missing or 'none found'}")
    print(" ".join(sources))


if __name__ == "__main__":
    main()
