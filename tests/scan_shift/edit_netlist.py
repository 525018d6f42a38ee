#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# edit_netlist.py  Net swaps on scan flops of a netlist copy
# -----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def pin_span(text, instance, pin):
    """Start and end of the net text on one instance pin."""
    header = re.compile(r"(?m)^\s*\S+\s+(?:\\" + re.escape(instance) + r"|" + re.escape(instance) + r")\s+\(")
    match = header.search(text)
    if match is None:
        raise KeyError(f"no instance {instance}")
    end = text.index(");", match.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(")
    found = connection.search(text, match.end(), end)
    if found is None:
        raise KeyError(f"{instance} has no pin {pin}")
    depth = 1
    position = found.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return found.end(), position - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules, tracer = scan_chains.load([arguments.netlist], arguments.lef_dir)
    chains, failures = scan_chains.trace_chains(modules, tracer, arguments.top)
    if failures:
        print("edit_netlist: the netlist to edit has faulty chains")
        return 1

    # Each edit names a pin as CHAIN:POSITION:PIN, positions counted from
    # scan_in, or as spare:INDEX:PIN, the spare flops taken in name order.
    spares = sorted(instance for instance, (master, _) in modules[arguments.top].instances.items()
                    if scan_chains.SCAN_FLOP.match(master) and scan_chains.SPARE.match(instance))
    text = pathlib.Path(arguments.netlist).read_text()
    for line in pathlib.Path(arguments.edit).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "swap" or len(words) != 3:
            print(f"edit_netlist: cannot read '{line}'")
            return 1
        pins = []
        for word in words[1:]:
            chain, position, pin = word.split(":")
            if chain == "spare":
                pins.append((spares[int(position)], pin))
            else:
                pins.append((chains[int(chain)]["members"][int(position)], pin))
        spans = sorted((pin_span(text, instance, pin), instance, pin) for instance, pin in pins)
        (first_start, first_end), _, _ = spans[0]
        (second_start, second_end), _, _ = spans[1]
        first_net = text[first_start:first_end]
        second_net = text[second_start:second_end]
        text = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
        print(f"edit_netlist: {pins[0][0]}/{pins[0][1]} and {pins[1][0]}/{pins[1][1]} swapped "
              f"({first_net.strip()} and {second_net.strip()})")

    pathlib.Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
