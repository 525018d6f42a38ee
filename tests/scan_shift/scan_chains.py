#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Scan chain lengths and inversions from a netlist
# -----------------------------------------------------------------------------
import argparse
import collections
import glob
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_")
TIE_LOW = re.compile(r"^TIELO")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


# ---- Netlist ----------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, [bit names, msb first])
        self.widths = {}         # wire or port name -> [bit names, msb first]
        self.instances = {}      # name -> (master, {pin: [bits, msb first]})
        self.aliases = {}

    def find(self, bit):
        root = bit
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[first] = second


def strip(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(name, low, high):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(tokens, position, module):
    """Returns the bits of one connection expression, msb first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_expression(tokens, position, module)
            bits.extend(more)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]))[2:]
        return [f"const{bit}" for bit in digits.zfill(int(size))], position + 1
    name = strip(token)
    position += 1
    if tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            return bits_of(name, low, high), position + 5
        return [f"{name}[{high}]"], position + 3
    if name in module.widths:
        return list(module.widths[name]), position
    return [name], position


def parse_netlist(path, modules):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(strip(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            low = high = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while True:
                name = strip(tokens[position])
                bits = bits_of(name, low, high) if high is not None else [name]
                module.widths[name] = bits
                if token != "wire":
                    module.ports[name] = (token, bits)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            for first, second in zip(left, right):
                module.join(first, second)
            position += 1
        elif module is not None:
            master = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = strip(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = strip(tokens[position + 1])
                    bits, position = parse_expression(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
            position += 2
        else:
            position += 1


def lef_outputs(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


# ---- Connectivity -----------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[module.find(bit)] = ("port", bit)
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None and pin in child.ports:
                    direction, child_bits = child.ports[pin]
                    pairs = list(zip(child_bits, bits))
                    is_output = direction == "output"
                else:
                    pairs = [(pin, bit) for bit in bits] if len(bits) == 1 else \
                            [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                    is_output = pin in outputs.get(master, ())
                for pin_bit, net in pairs:
                    net = module.find(net)
                    if is_output:
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        self.output_ports = {}
        for name, (direction, bits) in module.ports.items():
            if direction == "output":
                for bit in bits:
                    self.output_ports.setdefault(module.find(bit), []).append(bit)

    def net(self, instance, pin):
        master, pins = self.module.instances[instance]
        bits = pins.get(pin)
        if bits is None:
            return None
        return self.module.find(bits[0])


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.connectivity = {}
        self.segments = {}

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules, self.outputs)
        return self.connectivity[name]

    def pin_of(self, instance_pins, child, child_bit):
        """The parent's net on the child port bit child_bit."""
        port = child_bit.split("[")[0]
        direction, child_bits = self.modules[child].ports[port]
        return instance_pins[port][child_bits.index(child_bit)]

    def next_stop(self, name, net):
        """Follows buffers and inverters from net to the scan inputs and
        output ports that it reaches."""
        view = self.view(name)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in view.output_ports.get(net, []):
                if bit.startswith("scan_out"):
                    found.append(("out", bit, parity))
            for instance, pin in view.loads.get(net, []):
                master = view.module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, master, pin), parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((view.net(instance, "Y"), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((view.net(instance, "Y"), parity ^ 1))
        return found

    def trace(self, name, start_bit):
        """Flops, inversions and clocks from input port bit start_bit to the
        output port bit that the chain reaches."""
        key = (name, start_bit)
        if key in self.segments:
            return self.segments[key]
        view = self.view(name)
        net = view.module.find(start_bit)
        length = 0
        inversions = 0
        clocks = collections.Counter()
        enables = collections.Counter()
        members = []
        visited = set()
        while True:
            stops = self.next_stop(name, net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {target}" for kind, target, _ in stops) or "nothing"
                raise ChainError(f"{name}: after {length} flops from {start_bit}, net {net} reaches {where}")
            kind, target, parity = stops[0]
            inversions += parity
            if kind == "out":
                break
            if kind == "flop":
                if target in visited:
                    raise ChainError(f"{name}: the chain from {start_bit} returns to {target}")
                visited.add(target)
                length += 1
                inversions += 1
                members.append(target)
                clocks[self.clock_source(name, view.net(target, "CLK"))] += 1
                enables[self.source(name, view.net(target, "SE"))] += 1
                net = view.net(target, "QN")
                if net is None:
                    raise ChainError(f"{name}: {target} has no QN net")
                continue
            instance, master, pin_bit = target
            inner = self.trace(master, pin_bit)
            pins = view.module.instances[instance][1]
            length += inner["length"]
            inversions += inner["inversions"]
            members.extend(f"{instance}/{member}" for member in inner["members"])
            for clock, count in inner["clocks"].items():
                if clock.startswith("port "):
                    parent_net = view.module.find(self.pin_of(pins, master, clock[5:]))
                    clock = self.clock_source(name, parent_net)
                else:
                    clock = f"{instance}/{clock}"
                clocks[clock] += count
            for enable, count in inner["enables"].items():
                inverted = enable.startswith("~")
                enable = enable.lstrip("~")
                if enable.startswith("port "):
                    parent_net = view.module.find(self.pin_of(pins, master, enable[5:]))
                    enable = self.source(name, parent_net)
                    if inverted:
                        enable = enable[1:] if enable.startswith("~") else "~" + enable
                else:
                    enable = f"{'~' if inverted else ''}{instance}/{enable}"
                enables[enable] += count
            net = view.module.find(self.pin_of(pins, master, inner["end"]))
        result = {"length": length, "inversions": inversions, "clocks": clocks, "enables": enables,
                  "members": members, "end": target}
        self.segments[key] = result
        return result

    def source(self, name, net):
        """The port that drives net through buffers and inverters, with a
        leading ~ when the inversions are odd."""
        view = self.view(name)
        inverted = False
        for _ in range(1000):
            driver = view.driver.get(net)
            if driver is None:
                return f"undriven {net}"
            instance, pin = driver
            if instance == "port":
                return f"{'~' if inverted else ''}port {pin}"
            master = view.module.instances[instance][0]
            if BUFFER.match(master):
                net = view.net(instance, "A")
            elif INVERTER.match(master):
                net = view.net(instance, "A")
                inverted = not inverted
            else:
                return f"{master} {instance}"
        return f"loop at {net}"

    def clock_source(self, name, net):
        view = self.view(name)
        for _ in range(1000):
            driver = view.driver.get(net)
            if driver is None:
                return f"undriven {net}"
            instance, pin = driver
            if instance == "port":
                return f"port {pin}"
            master = view.module.instances[instance][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = view.net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = view.net(instance, "CLK")
            else:
                return f"{master} {instance}"
        return f"loop at {net}"


# ---- Report -----------------------------------------------------------------
def expected_clock(top, index):
    """Clock of each chain as the interface's scan chain table gives it."""
    if top == "d2d_module":
        return "core_clk" if index < 4 else "phy_rx_clk"
    if index >= 48:
        return "core_clk"
    return "core_clk" if index % 6 < 4 else f"phy{index // 6}_rx_clk"


def load(netlists, lef_dir):
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    outputs = lef_outputs(glob.glob(os.path.join(lef_dir, "*.lef")))
    return modules, Tracer(modules, outputs)


def scan_flops(modules, name, spare=False):
    """Scan flops under name, the functional ones or the spares."""
    count = 0
    for instance, (master, _) in modules[name].instances.items():
        if master in modules:
            count += scan_flops(modules, master, spare)
        elif SCAN_FLOP.match(master) and bool(SPARE.match(instance)) == spare:
            count += 1
    return count


def loose_spares(modules, tracer, name):
    """Spare flops of name whose scan inputs are not held by a tie-low cell."""
    view = tracer.view(name)
    loose = []
    for instance, (master, _) in modules[name].instances.items():
        if not (SCAN_FLOP.match(master) and SPARE.match(instance)):
            continue
        for pin in ("SE", "SI"):
            source = tracer.source(name, view.net(instance, pin))
            if not TIE_LOW.match(source):
                loose.append(f"{instance}/{pin} from {source}")
    return loose


def trace_chains(modules, tracer, top):
    """Returns the chains and the number of faults, and prints a line for
    each chain."""
    chain_count = len(modules[top].ports["scan_in"][1])
    chains = []
    failures = 0
    for index in range(chain_count):
        try:
            segment = tracer.trace(top, f"scan_in[{index}]")
        except ChainError as error:
            print(f"FAIL chain {index:2d}  {error}")
            failures += 1
            chains.append({"index": index, "error": str(error)})
            continue
        clocks = {clock.replace("port ", ""): count for clock, count in segment["clocks"].items()}
        enables = {enable.replace("port ", ""): count for enable, count in segment["enables"].items()}
        status = "ok"
        if segment["end"] != f"scan_out[{index}]":
            status = f"ends on {segment['end']}"
        elif segment["length"] == 0:
            status = "no flop"
        elif list(clocks) != [expected_clock(top, index)]:
            status = f"clocks {', '.join(clocks)}, expected {expected_clock(top, index)}"
        elif list(enables) != ["scan_en"]:
            status = "scan enables " + ", ".join(f"{enable} ({count})" for enable, count in enables.items())
        if status != "ok":
            failures += 1
        print(f"{'chain' if status == 'ok' else 'FAIL chain'} {index:2d}  length {segment['length']:5d}  "
              f"inversions {segment['inversions']:5d}  clock {','.join(clocks)}  {status}")
        chains.append({"index": index, "length": segment["length"], "inversions": segment["inversions"],
                       "invert": segment["inversions"] % 2, "end": segment["end"], "clocks": clocks,
                       "members": segment["members"]})

    # Every scan flop must sit on a chain. Spare flops stay off the chains,
    # with their scan inputs held low by their group's tie cell.
    total = scan_flops(modules, top)
    chained = sum(chain.get("length", 0) for chain in chains)
    print(f"{'scan flops' if total == chained else 'FAIL scan flops'} {total}, on chains {chained}")
    if total != chained:
        failures += 1
    spares = scan_flops(modules, top, spare=True)
    loose = []
    for name in modules:
        loose += loose_spares(modules, tracer, name)
    print(f"{'spare flops' if not loose else 'FAIL spare flops'} {spares}, "
          f"scan inputs not tied low {len(loose)}{': ' + ', '.join(loose[:5]) if loose else ''}")
    if loose:
        failures += 1
    return chains, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    modules, tracer = load(arguments.netlist, arguments.lef_dir)
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top}")
        return 1
    chains, failures = trace_chains(modules, tracer, arguments.top)

    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains}, handle, indent=1)
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chain_count={len(chains)}\n")
        for chain in chains:
            handle.write(f"+length_{chain['index']}={chain.get('length', 0)}\n")
            handle.write(f"+invert_{chain['index']}={chain.get('invert', 0)}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
