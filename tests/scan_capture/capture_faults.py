#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# capture_faults.py  Clock gate enable faults and their capture report
# -----------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import edit_netlist  # noqa: E402
import scan_chains  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CK)?INV")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# ---- Clock gate fan-out -----------------------------------------------------
def fanout(tracer, module_name, net, prefix, found):
    """Registers, gates and macros that the clock on net reaches, through
    buffers, inverters, further gates and block ports."""
    view = tracer.view(module_name)
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in view.loads.get(net, []):
            master = view.module.instances[instance][0]
            path = prefix + [instance]
            if master in tracer.modules:
                child = tracer.modules[master]
                fanout(tracer, master, child.find(pin), path, found)
            elif scan_chains.SCAN_FLOP.match(master) and pin == "CLK":
                found["flops"].append(path)
            elif scan_chains.CLOCK_GATE.match(master) and pin == "CLK":
                found["gates"].append(path)
                pending.append(view.net(instance, "GCLK"))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                pending.append(view.net(instance, "Y"))
            elif not STANDARD_CELL.search(master):
                found["macros"].append(path)
            else:
                found["other"].append(path + [pin])


def reference(path):
    """Hierarchical reference from the testbench's dut to an instance."""
    parts = ["dut"]
    for name in path:
        parts.append(name if PLAIN_NAME.match(name) else f"\\{name} ")
    return ".".join(parts)


def instances_of(modules, name, prefix, test):
    for instance, (master, _) in modules[name].instances.items():
        if master in modules:
            yield from instances_of(modules, master, prefix + [instance], test)
        elif test(master):
            yield prefix + [instance]


# ---- Gate list and testbench include ----------------------------------------
def write_gates(arguments):
    modules, tracer = scan_chains.load(arguments.netlist, arguments.lef_dir)
    if arguments.top not in modules:
        print(f"capture_faults: no module {arguments.top}")
        return 1
    chains = json.load(open(arguments.chains))["chains"]
    on_chain = {member for chain in chains for member in chain.get("members", [])}

    # Only the level's own gates are faulted. A block's gates are covered by
    # the block's own check.
    top = tracer.view(arguments.top)
    gates = []
    for instance, (master, _) in sorted(top.module.instances.items()):
        if not scan_chains.CLOCK_GATE.match(master):
            continue
        found = {"flops": [], "gates": [], "macros": [], "other": []}
        fanout(tracer, arguments.top, top.net(instance, "GCLK"), [], found)
        chained = [path for path in found["flops"] if "/".join(path) in on_chain]
        gates.append({"index": len(gates), "instance": instance, "master": master,
                      "chain_flops": chained,
                      "other_flops": len(found["flops"]) - len(chained),
                      "gates_below": ["/".join(path) for path in found["gates"]],
                      "macros": ["/".join(path) for path in found["macros"]],
                      "other_loads": ["/".join(path) for path in found["other"]]})
    print(f"capture_faults: {len(gates)} clock gates in {arguments.top}, "
          f"{sum(len(gate['chain_flops']) for gate in gates)} chain registers behind them")
    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "gates": gates}, handle, indent=1)

    memories = list(instances_of(modules, arguments.top, [],
                                 lambda master: not STANDARD_CELL.search(master)))
    clear = ["task automatic clear_memories();"]
    for path in memories:
        clear.append(f"    foreach ({reference(path)}.memory[row]) {reference(path)}.memory[row] = 'x;")
        clear.append(f"    {reference(path)}.rd_out = 'x;")
    clear += ["endtask", ""]

    # The observing job samples the gates and the registers behind them in
    # the fault-free run. Each fault job forces the gates of its own share
    # only, because every net that can be forced or sampled slows the
    # simulation down.
    folder = pathlib.Path(arguments.include_dir)
    for job in ["observe"] + list(range(arguments.jobs)):
        forced = [] if job == "observe" else gates[job::arguments.jobs]
        lines = [f"localparam int GATES = {len(gates)};", ""]
        lines += force_tasks(forced)
        lines += sample_task(gates if job == "observe" else [])
        lines += clear
        (folder / f"job_{job}").mkdir(parents=True, exist_ok=True)
        (folder / f"job_{job}" / "scan_capture_gates.svh").write_text("\n".join(lines))
    return 0 if gates else 1


def force_tasks(gates):
    # The force goes on the cell's own copy of ENA, because a force on the
    # pin itself acts on the whole net and so on every gate that shares it.
    lines = ["task automatic force_enable(input int gate, input bit value);", "    case (gate)"]
    for gate in gates:
        pin = f"{reference([gate['instance']])}.delayed_ENA"
        lines.append(f"        {gate['index']}: if (value) force {pin} = 1'b1; else force {pin} = 1'b0;")
    lines += ["        default: $fatal(1, \"scan_capture_tb: gate %0d is not in this job\", gate);",
              "    endcase", "endtask", ""]
    lines += ["task automatic release_enable(input int gate);", "    case (gate)"]
    for gate in gates:
        lines.append(f"        {gate['index']}: release {reference([gate['instance']])}.delayed_ENA;")
    lines += ["    endcase", "endtask", ""]
    return lines


def sample_task(gates):
    # A register can change at the capture edge when its D differs from Q,
    # that is when D equals QN.
    lines = ["task automatic sample_gates();"]
    for gate in gates:
        cell = reference([gate["instance"]])
        index = gate["index"]
        lines.append(f"    enable[{index}] = {cell}.ENA;")
        lines.append(f"    enable_copy[{index}] = {cell}.delayed_ENA;")
        lines.append(f"    test_enable[{index}] = {cell}.SE;")
        flops = gate["chain_flops"]
        if not flops:
            lines.append(f"    change[{index}] = 1'b0;")
            lines.append(f"    unknown_change[{index}] = 1'b0;")
            continue
        terms = ",\n            ".join(f"{reference(path)}.D ^ {reference(path)}.QN" for path in flops)
        lines += ["    begin",
                  f"        logic [{len(flops) - 1}:0] same;",
                  f"        same = {{\n            {terms}}};",
                  f"        change[{index}] = (|(~same)) === 1'b1;",
                  f"        unknown_change[{index}] = !change[{index}] && $isunknown(same);",
                  "    end"]
    lines += ["endtask", ""]
    return lines


# ---- Faulty netlist copy ----------------------------------------------------
def edit_gates(arguments):
    modules, _ = scan_chains.load(arguments.netlist, arguments.lef_dir)
    module = modules.get(arguments.top)
    if module is None or module.ports.get("test_mode", ("",))[0] != "input":
        print(f"capture_faults: no module {arguments.top} with a test_mode input")
        return 1
    header = re.compile(r"(?m)^module\s+\\?" + re.escape(arguments.top) + r"\b")
    owner = [path for path in arguments.netlist if header.search(pathlib.Path(path).read_text())]
    if len(owner) != 1:
        print(f"capture_faults: {len(owner)} netlists hold {arguments.top}")
        return 1

    # Gates are numbered as in the gate list, by instance name.
    gates = sorted(instance for instance, (master, _) in module.instances.items()
                   if scan_chains.CLOCK_GATE.match(master))
    text = pathlib.Path(owner[0]).read_text()
    moved = set()
    for line in pathlib.Path(arguments.edit).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] != "test_mode" or not words[1].isdigit() \
                or int(words[1]) >= len(gates) or int(words[1]) in moved:
            print(f"capture_faults: cannot apply '{line}' to {len(gates)} gates")
            return 1
        index = int(words[1])
        instance = gates[index]
        try:
            start, end = edit_netlist.pin_span(text, instance, "SE")
        except KeyError as error:
            print(f"capture_faults: {error}")
            return 1
        net = text[start:end].strip()
        text = text[:start] + "test_mode" + text[end:]
        moved.add(index)
        print(f"capture_faults: gate {index} {instance} SE moved from {net} to test_mode")
    if not moved:
        print(f"capture_faults: {arguments.edit} moves no gate")
        return 1
    pathlib.Path(arguments.output).write_text(text)
    return 0


# ---- Report -----------------------------------------------------------------
GOOD_PATTERN = re.compile(r"^scan_capture_tb: good pattern (\d+) unknown (\d+) of (\d+)$")
SIGNATURE = re.compile(r"^scan_capture_tb: good signature ([0-9a-f]+)$")
GATE = re.compile(r"^scan_capture_tb: gate (\d+) enable_one (\d+) enable_zero (\d+) enable_unknown (\d+) "
                  r"test_enable_one (\d+) change_enabled (\d+) change_disabled (\d+) "
                  r"unknown_enabled (\d+) unknown_disabled (\d+)$")
FAULT = re.compile(r"^scan_capture_tb: fault (\d+) gate (\d+) stuck ([01]) "
                   r"(?:detected pattern (\d+)|undetected patterns (\d+) unknown_differences (\d+))$")
DONE = re.compile(r"^scan_capture_tb: done faults (\d+) patterns (\d+)$")
STATE_NAMES = ("enable_one", "enable_zero", "enable_unknown", "test_enable_one",
               "change_enabled", "change_disabled", "unknown_enabled", "unknown_disabled")


def reason(gate, state, stuck, patterns, unknown_differences):
    """Why a fault went unseen, as far as the fault-free run shows."""
    if not gate["chain_flops"]:
        return "the gate clocks no register on a scan chain"
    if state["test_enable_one"] == patterns:
        return "SE was 1 in every capture, so the gate was open whatever ENA was"
    wanted = 1 - stuck
    side = "enabled" if wanted else "disabled"
    if state["enable_one" if wanted else "enable_zero"] == 0:
        return f"ENA was never {wanted} in the fault-free capture of any pattern"
    if state[f"change_{side}"] == 0 and state[f"unknown_{side}"] > 0:
        return (f"whenever ENA was {wanted} with SE at 0, the registers behind the gate had D equal to Q "
                f"or unknown ({state[f'unknown_{side}']} patterns with unknown values)")
    if state[f"change_{side}"] == 0:
        return f"whenever ENA was {wanted} with SE at 0, D equalled Q on every register behind the gate"
    if unknown_differences:
        return f"the responses differed in unknown bits only ({unknown_differences})"
    return "not explained by the fault-free run"


def read_log(path, problems):
    """The testbench's lines of one log, by kind."""
    found = {"good": [], "signature": [], "gate": [], "fault": [], "done": []}
    if not pathlib.Path(path).exists():
        problems.append(f"no log {path}")
        return found
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        if not line.startswith("scan_capture_tb:"):
            continue
        for kind, pattern in (("good", GOOD_PATTERN), ("signature", SIGNATURE), ("gate", GATE),
                              ("fault", FAULT), ("done", DONE)):
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            problems.append(f"unreadable line in {path}: {line}")
    if len(found["done"]) != 1:
        problems.append(f"{path} has no closing line")
    return found


def report(arguments):
    gates = json.load(open(arguments.gates))["gates"]
    problems = []
    logs = [read_log(path, problems) for path in [arguments.observe_log] + arguments.log]

    # Fault-free run
    observed = logs[0]
    states = {int(groups[0]): dict(zip(STATE_NAMES, map(int, groups[1:]))) for groups in observed["gate"]}
    if len(states) != len(gates):
        problems.append(f"fault-free states for {len(states)} of {len(gates)} gates")
    unknown = sum(int(groups[1]) for groups in observed["good"])
    total = sum(int(groups[2]) for groups in observed["good"])
    signatures = {groups[0] for log in logs for groups in log["signature"]}
    if len(signatures) != 1:
        problems.append("the jobs' fault-free responses differ")
    pattern_counts = {int(groups[1]) for log in logs for groups in log["done"]}
    patterns = pattern_counts.pop() if len(pattern_counts) == 1 else 0
    if pattern_counts or not patterns:
        problems.append("the jobs ran different pattern counts")

    # Faults
    results = {}
    for log in logs[1:]:
        for groups in log["fault"]:
            fault = int(groups[0])
            if fault in results or int(groups[1]) != fault // 2 or int(groups[2]) != fault % 2:
                problems.append(f"fault {fault} reported twice or under another gate")
            results[fault] = groups
        closed = sum(int(groups[0]) for groups in log["done"])
        if closed != len(log["fault"]):
            problems.append(f"a job closed on {closed} faults and reported {len(log['fault'])}")
    missing = [fault for fault in range(2 * len(gates)) if fault not in results]
    if missing:
        problems.append(f"{len(missing)} faults have no result")

    detected = []
    undetected = []
    for fault, groups in sorted(results.items()):
        gate = gates[fault // 2]
        stuck = fault % 2
        if groups[3] is not None:
            detected.append((int(groups[3]), f"{gate['instance']} ENA stuck-at-{stuck}"))
            continue
        state = states.get(gate["index"])
        why = reason(gate, state, stuck, patterns, int(groups[5])) if state else "no fault-free state"
        undetected.append(f"undetected  {gate['instance']}  ENA stuck-at-{stuck}  {why}")

    level = arguments.level
    lines = [f"scan-capture {level}: gates {len(gates)}, faults {2 * len(gates)}, "
             f"detected {len(detected)}, undetected {len(undetected)}",
             f"scan-capture {level}: patterns {patterns}, seed {arguments.seed}, "
             f"unknown bits in the fault-free unload {unknown} of {total}"]
    # The last fault must be first detected within the first half of the
    # patterns, so that the count keeps a margin against layout changes.
    late = False
    if detected:
        latest, fault_name = max(detected)
        half = patterns // 2
        late = 2 * (latest + 1) > patterns
        where = "beyond" if late else "within"
        first_half = f"0 to {half - 1}" if half else "none"
        lines.append(f"scan-capture {level}: latest first detection at pattern {latest} of patterns 0 to "
                     f"{patterns - 1}, {where} the first half ({first_half}), {fault_name}")
    else:
        lines.append(f"scan-capture {level}: no fault detected")
    lines += undetected
    lines += [f"scan-capture {level}: cannot judge ({problem})" for problem in problems]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    pathlib.Path(arguments.summary).write_text(text)
    return 1 if problems or undetected or late or not gates else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gates = commands.add_parser("gates")
    gates.add_argument("--top", required=True)
    gates.add_argument("--netlist", action="append", required=True)
    gates.add_argument("--lef-dir", required=True)
    gates.add_argument("--chains", required=True)
    gates.add_argument("--jobs", type=int, required=True)
    gates.add_argument("--json", required=True)
    gates.add_argument("--include-dir", required=True)
    edit = commands.add_parser("edit")
    edit.add_argument("--top", required=True)
    edit.add_argument("--netlist", action="append", required=True)
    edit.add_argument("--lef-dir", required=True)
    edit.add_argument("--edit", required=True)
    edit.add_argument("--output", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--level", required=True)
    summary.add_argument("--gates", required=True)
    summary.add_argument("--observe-log", required=True)
    summary.add_argument("--log", action="append", required=True)
    summary.add_argument("--seed", required=True)
    summary.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    run = {"gates": write_gates, "edit": edit_gates, "report": report}[arguments.command]
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
