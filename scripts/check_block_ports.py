#!/usr/bin/env python3
# =============================================================================
# check_block_ports.py  Top ports wired to module pins meet module buffers
# =============================================================================
"""Every top-level port whose net reaches a module pin must join that one
pin and nothing else, and the module must meet the pin with exactly one
buffer, delay buffer or inverter: an input pin drives one alone, an output pin
is driven by one.
Both layouts are read from their routed DEF files."""

import argparse
import re
import sys


def read_def(path):
    """Return ({instance: master}, {net: [(instance or PIN, pin)]})."""
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"check_block_ports: no COMPONENTS in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"check_block_ports: no NETS in {path}")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        connection_text = entry.split("+")[0]
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)
    return components, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--module", required=True, help="routed DEF of the module")
    parser.add_argument("--module-master", default="d2d_module")
    arguments = parser.parse_args()

    top_components, top_nets = read_def(arguments.top)
    module_components, module_nets = read_def(arguments.module)

    # ---- Module side: each port and the cells on its net --------------------
    module_port_cells = {}
    for net, connections in module_nets.items():
        ports = [pin for owner, pin in connections if owner == "PIN"]
        cells = [(owner, pin) for owner, pin in connections if owner != "PIN"]
        for port in ports:
            module_port_cells[unescape(port)] = cells

    faults = []
    checked = 0

    # ---- Top side ------------------------------------------------------------
    for net, connections in top_nets.items():
        ports = [pin for owner, pin in connections if owner == "PIN"]
        cells = [(owner, pin) for owner, pin in connections if owner != "PIN"]
        blocks = [(owner, pin) for owner, pin in cells
                  if top_components.get(owner) == arguments.module_master]
        if not ports or not blocks:
            continue
        checked += 1
        port = unescape(ports[0])
        if len(ports) != 1 or len(cells) != 1:
            faults.append(f"{port}: net {net} joins {len(ports)} ports and {len(cells)} cells")
            continue
        module_pin = unescape(blocks[0][1])
        module_cells = module_port_cells.get(module_pin)
        if module_cells is None:
            faults.append(f"{port}: module pin {module_pin} has no net in the module")
            continue
        masters = [module_components.get(owner, "?") for owner, _ in module_cells]
        if len(module_cells) != 1 or not masters[0].startswith(("BUF", "HB", "INV")):
            faults.append(f"{port}: module pin {module_pin} meets {', '.join(masters) or 'nothing'}")

    if checked == 0:
        faults.append("no top port reaches a module pin")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"check_block_ports: {checked} ports wired to module pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
