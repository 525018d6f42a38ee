#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_census.py  Failing ends of a level by class
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import sys

# The first rule whose start or end pattern matches names the class.
CLASSES = {
    "module": [
        ("scan_en", r"^scan_en$", None),
        ("macro read", r"u_ram\.u_slice\d+/(rd_out|.*)$", None),
        ("deskew FIFO and slip", r"^u_rx_frontend\.|^phy_rx_data", None),
        ("deskew FIFO and slip", None, r"^u_rx_frontend\."),
        ("CRC", None, r"^u_rx_align\.check_"),
        ("CRC", r"^u_tx_flit\.", r"^u_tx_flit\.fill|u_ram\.u_slice\d+/wd_in"),
        ("rotator and decode", None, r"^u_rx_align\."),
        ("encoder", None, r"^u_tx_encoder\.|^phy_tx_data"),
        ("replay control", None, r"^u_replay_ctl\.|^u_tx_flit\."),
        ("ports", r"^[a-z_]+(\[\d+\])?$", None),
        ("ports", None, r"^[a-z_]+(\[\d+\])?$"),
    ],
    "top": [
        ("scan ports", r"^u_module\d+/scan_out", r"^scan_out"),
        ("scan ports", r"^scan_in", None),
        ("handshake fan-out", r"^(fab_out_ready|fab_in_valid)$", None),
        ("module pins to egress", r"^u_module\d+/", r"^u_egress\."),
        ("egress control", r"^u_egress\.", r"^u_egress\."),
        ("egress to fabric outputs", None, r"^fab_out"),
        ("settings into modules", None, r"^u_module\d+/ctl_"),
        ("into modules", None, r"^u_module\d+/"),
        ("decoder", None, r"^u_cfg_decoder\."),
        ("fabric inputs", r"^fab_in_data", None),
        ("link state machine", None, r"^u_link_fsm\."),
        ("link state machine", r"^u_reset_sync\.|^u_link_fsm\.", None),
        ("lane counters", None, r"^u_lane\d+\.\w*count"),
        ("lanes", None, r"^u_lane\d+\."),
    ],
}


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CLASSES), required=True)
    parser.add_argument("ends", nargs="+", help="RUN=FILE of grade_census.tcl's .ends tables")
    arguments = parser.parse_args()

    print(f"{'run':9s}  {'class':26s}  {'ends':>5s}  {'worst ps':>8s}  {'cell ps':>7s}  {'wire ps':>7s}  worst path")
    failed = False
    for entry in arguments.ends:
        run, _, path = entry.partition("=")
        try:
            rows = list(csv.DictReader(open(path), delimiter="\t"))
        except OSError as error:
            print(f"{run:9s}  cannot read {path}: {error}")
            failed = True
            continue
        classes = {}
        for row in rows:
            try:
                slack = float(row["slack_ps"])
                cell = float(row["cell_ps"])
                wire = float(row["wire_ps"])
            except (KeyError, TypeError, ValueError):
                print(f"{run:9s}  unparsed line in {path}: {row}")
                failed = True
                continue
            name = classify(arguments.level, row["start"], row["end"])
            count, worst = classes.get(name, (0, None))
            if worst is None or slack < worst[0]:
                worst = (slack, cell, wire, row["start"], row["end"])
            classes[name] = (count + 1, worst)
        if not classes:
            print(f"{run:9s}  {'none':26s}  {0:5d}")
        for name, (count, worst) in sorted(classes.items(), key=lambda item: item[1][1][0]):
            slack, cell, wire, start, end = worst
            print(f"{run:9s}  {name:26s}  {count:5d}  {slack:8.1f}  {cell:7.1f}  {wire:7.1f}  {start} -> {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
