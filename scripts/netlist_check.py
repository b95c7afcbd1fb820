#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_check.py
# Gate-level reset, latency and scan checks in Icarus
# ----------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = sorted(glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell",
                                            "asap7sc7p5t_*_RVT_TT_*.v")))
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v"]
BENCHES = {
    "reset": "tb/netlist_reset_tb.sv",
    "latency": "tb/netlist_latency_tb.sv",
    "scan": "tb/netlist_scan_tb.sv",
}
TITLES = {"reset": "RESET", "latency": "LATENCY", "scan": "SCAN"}
CHAINS = 16
ALIGNMENTS = 4
LATENCY_LIMIT = 28
STARTED = time.time()


class CheckError(Exception):
    pass


PRINTED = []


def say(message):
    PRINTED.append(message)
    print(message, flush=True)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    case = {"check": None, "options": {}, "float_d": [], "tie_se": [], "chain": [], "limit": None, "expect": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key, values = words[0], words[1:]
            try:
                if key == "check" and len(values) == 1:
                    case["check"] = values[0]
                elif key == "option" and len(values) == 2:
                    case["options"][values[0]] = values[1]
                elif key == "float-d" and len(values) == 1:
                    case["float_d"].append(values[0])
                elif key == "tie-se" and len(values) == 2:
                    case["tie_se"].append((int(values[0]), int(values[1])))
                elif key == "chain" and len(values) == 2:
                    case["chain"].append((int(values[0]), int(values[1])))
                elif key == "expect" and values:
                    case["expect"].append(" ".join(values))
                elif key == "limit" and len(values) == 1:
                    case["limit"] = int(values[0])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    return case


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def write_verilog(odb, verilog):
    if os.path.exists(verilog) and os.path.getmtime(verilog) >= os.path.getmtime(odb):
        return
    say(f"writing {os.path.relpath(verilog, ROOT)} from {os.path.relpath(odb, ROOT)}")
    environment = dict(os.environ, NETLIST_ODB=odb, NETLIST_VERILOG=verilog + ".part")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts/netlist_write.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(verilog + ".part"):
        raise CheckError("openroad could not write the netlist:\n" + (result.stdout + result.stderr)[-2000:])
    os.replace(verilog + ".part", verilog)


def read_models(sources):
    if not CELL_MODELS:
        raise CheckError(f"no ASAP7 cell models found under {FLOW_HOME}")
    outputs = {}
    for path in CELL_MODELS + [os.path.join(sources, name) for name in MACRO_MODELS]:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);",
                                           match.group(2), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def net_name(expression):
    expression = expression.strip()
    return expression[1:].strip() if expression.startswith("\\") else expression


class Netlist:
    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            raise CheckError(f"{path} must hold exactly one module, the flat block")
        self.statements = text.split(";")
        self.cells = {}
        self.pins = {}
        self.where = {}
        self.alias = {}
        for index, statement in enumerate(self.statements):
            head = statement.lstrip()
            if head.startswith("assign"):
                left, right = head[len("assign"):].split("=", 1)
                self.join(net_name(left), net_name(right))
                continue
            if head.startswith(("module", "input", "output", "wire", "endmodule")) or not head:
                continue
            match = self.INSTANCE.match(statement)
            if not match:
                raise CheckError(f"unparsed netlist statement: {head[:120]}")
            cell, name = match.group(1), net_name(match.group(2))
            self.cells[name] = cell
            self.where[name] = index
            self.pins[name] = {}
            for pin, net in self.PIN.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = net.strip("{}").split(",")
                    for offset, bit in enumerate(bits):
                        self.pins[name][f"{pin}[{len(bits) - 1 - offset}]"] = net_name(bit)
                elif net:
                    self.pins[name][pin] = net_name(net)

        self.model = {cell: simulated(cell) for cell in set(self.cells.values())}
        missing = sorted(cell for cell, model in self.model.items() if model not in outputs)
        if missing:
            raise CheckError("no simulation model for " + ", ".join(missing))

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            out = outputs[self.model[self.cells[name]]]
            for pin, net in pins.items():
                net = self.find(net)
                if pin.split("[")[0] in out:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith("SDF"):
            return "scan"
        if cell.startswith(("DFF", "DHL", "DLL", "ICG")):
            return "sequential"
        if re.match(r"(BUF|HB\d|CKBUF)", cell):
            return "buffer"
        if re.match(r"(INV|CKINV)", cell):
            return "inverter"
        return "logic"

    # Edits of a simulation copy
    def port_flop(self, port):
        net = self.find(port)
        for _ in range(64):
            if net not in self.driver:
                raise CheckError(f"port {port} has no driver")
            name, _pin = self.driver[net]
            if self.kind(name) in ("scan", "sequential"):
                return name
            if self.kind(name) not in ("buffer", "inverter"):
                raise CheckError(f"port {port} is driven by logic ({self.cells[name]} {name}), not by a flop")
            net = self.find(self.pins[name]["A"])
        raise CheckError(f"port {port}: no flop found behind 64 buffers")

    def write(self, path, replacements):
        text = []
        for index, statement in enumerate(self.statements):
            for pin, value in replacements.get(index, []):
                statement, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({value})", statement)
                if count != 1:
                    raise CheckError(f"edit of pin {pin} failed in: {statement.strip()[:120]}")
            text.append(statement)
        text = ";".join(text)
        # ASAP7 ships RVT models only; LVT and SLVT cells have the same
        # functions and are simulated with them.
        text = re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t_)(?:L|SL)(?=\s)", r"\1R", text)
        with open(path, "w") as handle:
            handle.write(text)


def simulated(cell):
    return re.sub(r"_ASAP7_75t_(?:L|SL)$", "_ASAP7_75t_R", cell)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    outputs = {netlist.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    visited = set()
    chains = []
    for index in range(CHAINS):
        net = netlist.find(f"scan_in[{index}]")
        flops = []
        inversions = 0
        while True:
            flop_hits, port_hits = [], []
            frontier, seen = [(net, 0)], set()
            while frontier:
                current, parity = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in outputs:
                    port_hits.append((outputs[current], parity))
                for name, pin in netlist.loads.get(current, []):
                    kind = netlist.kind(name)
                    if kind == "scan" and pin == "SI":
                        flop_hits.append((name, parity))
                    elif kind in ("buffer", "inverter") and pin == "A" and "Y" in netlist.pins[name]:
                        frontier.append((netlist.find(netlist.pins[name]["Y"]), parity ^ (kind == "inverter")))
            where = f"chain {index} after {len(flops)} flops"
            if len(flop_hits) > 1:
                raise CheckError(f"{where}: net {net} reaches the scan input of {len(flop_hits)} flops")
            if flop_hits and port_hits:
                raise CheckError(f"{where}: net {net} reaches scan_out[{port_hits[0][0]}] and a further flop")
            if flop_hits:
                name, parity = flop_hits[0]
                if name in visited:
                    raise CheckError(f"{where}: {name} is reached a second time")
                visited.add(name)
                flops.append(name)
                inversions += parity
                if "QN" not in netlist.pins[name]:
                    raise CheckError(f"{where}: {name} has no QN connection")
                net = netlist.find(netlist.pins[name]["QN"])
            elif port_hits:
                port, parity = port_hits[0]
                if port != index:
                    raise CheckError(f"{where}: chain from scan_in[{index}] ends at scan_out[{port}]")
                inversions += parity
                break
            else:
                raise CheckError(f"{where}: net {net} reaches neither a scan input nor scan_out[{index}]")
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append({"flops": flops, "inverters": inversions, "parity": (len(flops) + inversions) % 2})

    scan_flops = [name for name in netlist.cells if netlist.kind(name) == "scan"]
    off_chain = sorted(set(scan_flops) - visited)
    other = sorted(name for name in netlist.cells if netlist.kind(name) == "sequential")
    return chains, off_chain, other


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def compile_bench(check, folder, netlist_path, sources):
    image = os.path.join(folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", f"netlist_{check}_tb", os.path.join(sources, BENCHES[check]),
               netlist_path] + CELL_MODELS + [os.path.join(sources, name) for name in MACRO_MODELS]
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line]
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    if result.returncode != 0 or not os.path.exists(image):
        raise CheckError("iverilog failed:\n" + "\n".join(messages[-20:]))
    return image


def run_bench(image, log, arguments, timeout):
    with open(log, "w") as handle:
        try:
            subprocess.run(["vvp", "-n", image] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            handle.write(f"\nTIMEOUT after {timeout} s\n")
    with open(log) as handle:
        return handle.read().splitlines()


def run_verdict(lines, title, log):
    verdicts = [line for line in lines if line.startswith(f"NETLIST {title} RUN ")]
    if not verdicts:
        tail = "\n".join(lines[-10:])
        raise CheckError(f"simulation ended without a verdict ({os.path.relpath(log, ROOT)}):\n{tail}")
    return verdicts[-1].endswith("PASS")


def prepare(arguments, check, case):
    netlist_file = os.path.abspath(arguments.netlist)
    if not os.path.exists(netlist_file):
        raise CheckError(f"netlist {arguments.netlist} does not exist")
    for name in [BENCHES[check]] + MACRO_MODELS:
        if not os.path.isfile(os.path.join(arguments.sources, name)):
            raise CheckError(f"{name} is missing in {arguments.sources}")
    say(f"bench {os.path.relpath(os.path.join(arguments.sources, BENCHES[check]), ROOT)}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if netlist_file.endswith(".odb"):
        verilog = os.path.join(work, os.path.basename(netlist_file)[:-len(".odb")] + ".v")
        write_verilog(netlist_file, verilog)
    else:
        verilog = netlist_file
    folder = os.path.join(work, arguments.name or check)
    os.makedirs(folder, exist_ok=True)

    netlist = Netlist(verilog, read_models(arguments.sources))
    say(f"netlist {os.path.relpath(verilog, ROOT)}: {len(netlist.cells)} cells")

    replacements = collections.defaultdict(list)
    for port in case["float_d"]:
        flop = netlist.port_flop(port)
        replacements[netlist.where[flop]].append(("D", ""))
        say(f"edit: D of {flop}, which drives {port}, left floating")
    return netlist, verilog, folder, replacements


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_reset(arguments, case):
    netlist, _verilog, folder, replacements = prepare(arguments, "reset", case)
    simulation = os.path.join(folder, "netlist_sim.v")
    netlist.write(simulation, replacements)
    image = compile_bench("reset", folder, simulation, arguments.sources)
    resets = case["options"].get("core_resets", "1")
    log = os.path.join(folder, "sim.log")
    lines = run_bench(image, log, [f"+core_resets={resets}"], arguments.timeout)
    for line in lines:
        if line.startswith(("UNKNOWN", "ERROR", "read of", "unknown output")):
            say(line)
    passed = run_verdict(lines, "RESET", log)
    unknown = [line.split()[1] for line in lines if line.startswith("UNKNOWN")]
    notes = [line.split()[1] for line in lines if line.startswith("NOTE")]
    say(f"core resets applied: {resets}")
    say(f"unknown outputs ({len(unknown)}): {', '.join(unknown) if unknown else 'none'}")
    say(f"scan outputs unknown in functional mode, not judged ({len(notes)}): {', '.join(notes) or 'none'}")
    if not passed:
        raise CheckError(f"{len(unknown)} unknown output bits or wrong values, see {os.path.relpath(log, ROOT)}")


def check_latency(arguments, case):
    netlist, _verilog, folder, replacements = prepare(arguments, "latency", case)
    simulation = os.path.join(folder, "netlist_sim.v")
    netlist.write(simulation, replacements)
    image = compile_bench("latency", folder, simulation, arguments.sources)
    limit = case["limit"] if case["limit"] is not None else LATENCY_LIMIT
    resets = case["options"].get("core_resets", "2")
    frames = case["options"].get("frames", "6")

    def one(align):
        log = os.path.join(folder, f"sim_align{align}.log")
        lines = run_bench(image, log, [f"+align={align}", f"+frames={frames}", f"+core_resets={resets}"],
                          arguments.timeout)
        return align, log, lines

    failures = []
    latencies = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, ALIGNMENTS)) as pool:
        for align, log, lines in pool.map(one, range(ALIGNMENTS)):
            for line in lines:
                if line.startswith(("ERROR", "NOTE")):
                    say(f"align {align}: {line}")
            values = [int(match.group(1)) for match in
                      (re.match(r"frame \d+ latency (\d+) clk_core cycles", line) for line in lines) if match]
            latencies[align] = values
            say(f"align {align}: {len(values)} frames, latencies {sorted(set(values))} clk_core cycles")
            if not run_verdict(lines, "LATENCY", log):
                failures.append(f"alignment {align} failed, see {os.path.relpath(log, ROOT)}")

    every = [value for values in latencies.values() for value in values]
    if not every:
        raise CheckError("no frame latency was measured")
    if len(set(every)) != 1:
        failures.append(f"frame latency varies: {sorted(set(every))} clk_core cycles")
    figure = (max(every) + 3) // 4
    say(f"FIGURE netlist_frame_latency {figure}")
    if figure > limit:
        failures.append(f"frame latency {figure} clk_quarter cycles exceeds {limit}")
    if failures:
        raise CheckError("; ".join(failures))


def check_scan(arguments, case):
    netlist, _verilog, folder, replacements = prepare(arguments, "scan", case)
    chains, off_chain, other = trace_chains(netlist)
    for chain, position in case["tie_se"]:
        flop = chains[chain]["flops"][position - 1]
        replacements[netlist.where[flop]].append(("SE", "1'b0"))
        say(f"edit: SE of {flop}, flop {position} of chain {chain}, tied low")

    report = os.path.join(folder, "chains.txt")
    table = os.path.join(folder, "chains.hex")
    with open(report, "w") as listing, open(table, "w") as words:
        for index, chain in enumerate(chains):
            length = len(chain["flops"])
            for number, delta in case["chain"]:
                if number == index:
                    length += delta
                    say(f"edit: chain {index} described with {length} flops instead of {len(chain['flops'])}")
            listing.write(f"{index:2d} {length:5d} {chain['inverters']:3d} {chain['parity']} "
                          f"{chain['flops'][0]} {chain['flops'][-1]}\n")
            words.write(f"{(chain['parity'] << 16) | length:05x}\n")
            say(f"chain {index:2d}: {len(chain['flops']):5d} flops, {chain['inverters']} inverters, "
                f"parity {chain['parity']}")
    say(f"scan flops on chains {sum(len(chain['flops']) for chain in chains)}, off chains {len(off_chain)}, "
        f"other sequential cells {len(other)}")
    for name in (off_chain + other)[:10]:
        say(f"  not on a chain: {netlist.cells[name]} {name}")

    simulation = os.path.join(folder, "netlist_sim.v")
    netlist.write(simulation, replacements)
    image = compile_bench("scan", folder, simulation, arguments.sources)
    log = os.path.join(folder, "sim.log")
    lines = run_bench(image, log, [f"+chains={table}"], arguments.timeout)
    for line in lines:
        if line.startswith(("chain", "ERROR")) or " shifts of scan_clk" in line:
            say(line)
    if not run_verdict(lines, "SCAN", log):
        raise CheckError(f"scan shift failed, see {os.path.relpath(log, ROOT)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="gate-level checks of the Auriga-UBD netlist")
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True, help="database (.odb) or Verilog netlist (.v)")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--sources", default=ROOT, type=os.path.abspath,
                        help="folder whose tb/ holds the benches and macro models (a patched copy)")
    parser.add_argument("--case", help="bad input from tests/cases/netlist")
    parser.add_argument("--name", help="folder name of this run inside the build folder")
    parser.add_argument("--option", action="append", default=[], metavar="NAME=VALUE",
                        help="bench setting, as the option lines of a case")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the check fails and prints every expect line of the case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    arguments = parser.parse_args()
    title = TITLES[arguments.check]

    try:
        case = read_case(arguments.case) if arguments.case else read_case(os.devnull)
    except CheckError as error:
        say(f"ERROR: {error}")
        say(f"NETLIST {title} CHECK FAIL")
        return 1
    passed = run_check(arguments, case, title)
    if not arguments.expect_fail:
        return 0 if passed else 1

    # A bad input counts only if it fails for the reason its case names.
    printed = [" ".join(line.split()) for line in PRINTED]
    missing = [text for text in case["expect"] if not any(text in line for line in printed)]
    name = os.path.basename(arguments.case or "no case")
    if passed or missing or not case["expect"]:
        reason = "the check passed" if passed else "missing: " + "; ".join(missing or ["an expect line"])
        say(f"CASE {name} NOT DETECTED ({reason})")
        return 1
    say(f"CASE {name} DETECTED")
    return 0


def run_check(arguments, case, title):
    try:
        if arguments.case and case["check"] != arguments.check:
            raise CheckError(f"{arguments.case} is a case for the {case['check']} check")
        for setting in arguments.option:
            if "=" not in setting:
                raise CheckError(f"option {setting} is not NAME=VALUE")
            name, value = setting.split("=", 1)
            case["options"][name] = value
        {"reset": check_reset, "latency": check_latency, "scan": check_scan}[arguments.check](arguments, case)
    except CheckError as error:
        say(f"ERROR: {error}")
        say(f"run time {time.time() - STARTED:.0f} s")
        say(f"NETLIST {title} CHECK FAIL")
        return False
    say(f"run time {time.time() - STARTED:.0f} s")
    say(f"NETLIST {title} CHECK PASS")
    return True


if __name__ == "__main__":
    sys.exit(main())
