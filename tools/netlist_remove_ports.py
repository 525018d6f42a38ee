#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_remove_ports.py  Netlist copy without some output ports
# -----------------------------------------------------------------------------
import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"netlist_remove_ports: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_remove_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # The declaration becomes a wire, so that the drivers stay legal
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"netlist_remove_ports: {port} is no output of {top}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: netlist_remove_ports.py NETLIST TOP OUTPUT PORT...")
    source, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
