#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py   Chain trace and scan shift simulation of the netlist
# ------------------------------------------------------------------------------

"""Run as: python3 scripts/scan_shift.py [--netlist FILE] [--chains REPORT] [--out DIR]

Exit status 0 when every chain passes, 1 when one fails, 2 when the check
cannot run (missing netlist, report, model or simulator, a crash or a time-out).
"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDFH(x\d+)_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUFx\w+|HB\dx\w+|INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF|SDFL)\w*_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
MACRO = "fakeregfile_128x64"

CHAINS = 24
DOMAINS = {chain: "clk_core" for chain in range(21)}
DOMAINS.update({21: "clk_cfg", 22: "clk_nb", 23: "clk_nb"})
CHAIN_LIMIT = 600

# Opening of every stream: both values and both transitions early on
STREAM_HEAD = [0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1]


class CannotRun(Exception):
    pass


def file_hash(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def netlist_from_database(database, work, timeout):
    """Netlist of a placed or routed database, written by OpenROAD."""
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found")
    netlist = work / (database.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)],
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad write_verilog ran past {timeout} s")
    if run.returncode != 0 or not netlist.is_file():
        raise CannotRun(f"openroad could not write the netlist of {database}: {run.stderr.strip()[-200:]}")
    return netlist


def without_supplies(netlist, work):
    """A copy without supply connections, which the cell models do not have."""
    text = netlist.read_text()
    if not re.search(r"\.(VDD|VSS)\s*\(", text):
        return netlist
    copy = work / (netlist.stem + "_logic.v")
    text = re.sub(r",?\s*\.(VDD|VSS)\s*\([^()]*\)", "", text)
    text = re.sub(r"\(\s*,", "(", text)
    copy.write_text(text)
    return copy


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, output_pins):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.alias_source = {}
        self.inputs = set()
        self.outputs = set()
        self.parse(path, output_pins)

    def declare(self, kind, statement):
        body = statement[len(kind):].strip()
        width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
        names = [net_name(name) for name in (width.group(3) if width else body).split(",")]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def parse(self, path, output_pins):
        text = path.read_text()
        modules = re.findall(r"^module\s+(\S+)", text, re.M)
        if modules != ["bilby_hpart"]:
            raise CannotRun(f"{path}: expected the one module bilby_hpart, found {modules[:4]}")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare(keyword, statement)
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise CannotRun(f"unparsed assign: {statement[:80]}")
                target, source = net_name(match.group(1)), net_name(match.group(2))
                self.aliases.setdefault(source, []).append(target)
                self.alias_source[target] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CannotRun(f"unparsed statement: {statement[:80]}")
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            self.masters[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                net = net.strip()
                if not net or net.startswith("{"):
                    continue
                pins[pin] = net_name(net)
            self.pins[name] = pins
            outputs = output_pins.get(master)
            if outputs is None:
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def forward(self, start):
        """Scan inputs and scan_out ports reached from a net through repeaters."""
        hits = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                hits.append(("port", net, parity))
            for target in self.aliases.get(net, []):
                stack.append((target, parity))
            for inst, pin in self.loads.get(net, []):
                master = self.masters[inst]
                if REPEATER.match(master):
                    out = [net for pin, net in self.pins[inst].items() if pin == "Y"]
                    if len(out) != 1:
                        continue
                    stack.append((out[0], parity ^ bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    hits.append(("flop", inst, parity))
        return hits

    def source_port(self, net, through_gates):
        """The input port behind a net, through repeaters and, for clocks, ICGs."""
        gates = []
        for _ in range(256):
            if net in self.inputs:
                return net, gates
            if net in self.alias_source:
                net = self.alias_source[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates
            inst, _ = driver
            master = self.masters[inst]
            if REPEATER.match(master):
                net = self.pins[inst].get("A")
            elif through_gates and CLOCK_GATE.match(master):
                gates.append(inst)
                net = self.pins[inst].get("CLK")
            else:
                return None, gates
            if net is None:
                return None, gates
        return None, gates


# ------------------------------------------------------------------------------
# Scan report of the flow
# ------------------------------------------------------------------------------

def read_report(summary_path):
    order_path = summary_path.with_suffix(".order")
    for path in (summary_path, order_path):
        if not path.is_file():
            raise CannotRun(f"scan report {path} is missing")

    summary = {}
    lines = summary_path.read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "domain", "flops"]:
        raise CannotRun(f"{summary_path}: no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit():
            raise CannotRun(f"{summary_path}: unparsed line: {line}")
        summary[int(fields[0])] = (fields[1], int(fields[2]))

    order = {}
    chain = None
    for line in order_path.read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chain = int(fields[1])
            order[chain] = {"domain": fields[2], "flops": []}
        elif line.strip():
            if chain is None:
                raise CannotRun(f"{order_path}: flop before any chain line")
            order[chain]["flops"].append(line.strip().replace("\\", ""))

    for chain, (domain, count) in summary.items():
        listed = order.get(chain)
        if listed is None or listed["domain"] != domain or len(listed["flops"]) != count:
            raise CannotRun(f"chain {chain}: {summary_path.name} and {order_path.name} disagree")
    if sorted(summary) != sorted(order):
        raise CannotRun(f"{summary_path.name} and {order_path.name} list different chains")
    return order


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

def trace_chains(netlist, report):
    results = {}
    on_chain = set()
    for chain in range(CHAINS):
        result = {"chain": chain, "flops": [], "parity": 0, "problems": [], "traced": False}
        results[chain] = result
        net = f"scan_in[{chain}]"
        if net not in netlist.inputs:
            result["problems"].append(f"no input port {net}")
            continue
        parity = 0
        while True:
            hits = netlist.forward(net)
            if len(hits) != 1:
                where = result["flops"][-1] if result["flops"] else net
                names = ", ".join(hit[1] for hit in hits[:3]) or "nothing"
                result["problems"].append(f"broken after {where}: reaches {names}")
                break
            kind, name, inversions = hits[0]
            parity ^= inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    result["problems"].append(f"ends on {name}")
                else:
                    result["traced"] = True
                break
            if name in on_chain:
                result["problems"].append(f"{name} reached twice")
                break
            on_chain.add(name)
            result["flops"].append(name)
            parity ^= 1
            net = netlist.pins[name].get("QN")
            if net is None:
                result["problems"].append(f"{name} has no QN net")
                break
        result["parity"] = parity

        # Shift controls of every flop on the chain
        domain = DOMAINS[chain]
        for flop in result["flops"]:
            pins = netlist.pins[flop]
            port, _ = netlist.source_port(pins.get("SE", ""), False)
            if port != "scan_en":
                result["problems"].append(f"{flop} SE comes from {port or 'no port'}, not scan_en")
            port, gates = netlist.source_port(pins.get("CLK", ""), True)
            if port != domain:
                result["problems"].append(f"{flop} is clocked from {port or 'no port'}, not {domain}")
            for gate in gates:
                gate_port, _ = netlist.source_port(netlist.pins[gate].get("SE", ""), False)
                if gate_port != "scan_en":
                    result["problems"].append(f"clock gate {gate} SE comes from {gate_port or 'no port'}")

        # Comparison with the flow's report
        listed = report.get(chain)
        if listed is None:
            result["problems"].append("not in the scan report")
        else:
            if listed["domain"] != domain:
                result["problems"].append(f"report gives domain {listed['domain']}")
            if result["traced"] and len(listed["flops"]) != len(result["flops"]):
                result["problems"].append(
                    f"{len(result['flops'])} flops in the netlist, {len(listed['flops'])} in the report")
            elif result["traced"] and listed["flops"] != result["flops"]:
                index = next(i for i, (a, b) in enumerate(zip(listed["flops"], result["flops"])) if a != b)
                result["problems"].append(f"order differs from the report at position {index}")
        if len(result["flops"]) > CHAIN_LIMIT:
            result["problems"].append(f"{len(result['flops'])} flops, over the limit of {CHAIN_LIMIT}")

    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    plain = sorted(name for name, master in netlist.masters.items() if PLAIN_SEQUENTIAL.match(master))
    return results, sorted(scan_flops - on_chain), len(scan_flops), plain


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def liberty_files(flow_home):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [folder / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"Liberty missing: {missing[0]}")
    return files


def build_cell_models(flow_home, work, timeout):
    """Functional models of every cell, from the Liberty functions."""
    libraries = liberty_files(flow_home)
    models = work / "liberty_cells.v"
    stamp = work / "liberty_cells.hash"
    key = file_hash([Path(__file__)], " ".join(str(path) for path in libraries))
    if models.is_file() and stamp.is_file() and stamp.read_text() == key:
        return models
    script = work / "liberty_cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
                      + f"write_verilog -noattr {models}\n")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys not found")
    run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                         timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not models.is_file():
        raise CannotRun(f"yosys read_liberty failed: {run.stderr.strip()[-300:]}")
    stamp.write_text(key)
    return models


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+)\(.*?^endmodule\s*$", text, re.M | re.S)}


def select_models(masters, liberty_models, clock_gate_model, work):
    """Models of the masters used, with outputs checked, plus the clock gates."""
    library = split_modules(liberty_models.read_text())
    gate_text = clock_gate_model.read_text()
    gate_body = re.search(r"^module\s+ICGx1_ASAP7_75t_R\b.*?^endmodule\s*$", gate_text, re.M | re.S)
    if gate_body is None:
        raise CannotRun(f"{clock_gate_model} has no ICGx1_ASAP7_75t_R")

    parts = []
    output_pins = {}
    for master in sorted(set(masters)):
        if master == MACRO:
            output_pins[master] = {"rdata_out"}
            continue
        if CLOCK_GATE.match(master):
            output_pins[master] = {"GCLK"}
            if master != "ICGx1_ASAP7_75t_R":
                parts.append(gate_body.group(0).replace("ICGx1_ASAP7_75t_R", master, 1))
            continue
        if PHYSICAL_ONLY.match(master) and master not in library:
            parts.append(f"module {master}();\nendmodule\n")
            output_pins[master] = set()
            continue
        module = library.get(master)
        if module is None:
            raise CannotRun(f"no Liberty model for {master}")
        outputs = set(re.findall(r"^\s*output\s+(\w+);", module, re.M))
        for pin in outputs:
            if not re.search(rf"^\s*assign\s+{pin}\s*=", module, re.M):
                raise CannotRun(f"the Liberty model of {master} leaves {pin} undriven")
        output_pins[master] = outputs
        parts.append(module)
    models = work / "cells_used.v"
    models.write_text("\n".join(parts))
    return models, output_pins


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def chain_stream(chain, length, seed):
    generator = random.Random(seed * 1009 + chain)
    return STREAM_HEAD + [generator.randint(0, 1) for _ in range(length - len(STREAM_HEAD))]


def simulate(sources, top, work, cycles, stimulus, seed, compile_timeout, run_timeout, log):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CannotRun("verilator not found")

    object_dir = work / "obj"
    binary = object_dir / f"V{top}"
    stamp = work / "obj.hash"
    options = ["--binary", "--timing", "-j", "4", "--top-module", top, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps", "--x-assign", "unique",
               "--x-initial", "unique", "-CFLAGS", "-O1"]
    key = file_hash(sources, " ".join(options))
    if not (binary.is_file() and stamp.is_file() and stamp.read_text() == key):
        if object_dir.exists():
            shutil.rmtree(object_dir)
        command = [verilator] + options + ["--Mdir", str(object_dir)] + [str(path) for path in sources]
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=compile_timeout, env=dict(os.environ, TMPDIR="/tmp"))
            except subprocess.TimeoutExpired:
                raise CannotRun(f"Verilator build ran past {compile_timeout} s")
        if run.returncode != 0 or not binary.is_file():
            raise CannotRun(f"Verilator build failed, see {log}")
        stamp.write_text(key)
        print(f"scan: Verilator build {time.monotonic() - start:.0f} s")

    stimulus_file = work / "stimulus.txt"
    response_file = work / "response.txt"
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    if response_file.exists():
        response_file.unlink()

    # Flops start from a random state, as on a tester after power-up.
    command = [str(binary), f"+stimulus={stimulus_file}", f"+response={response_file}",
               f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    start = time.monotonic()
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=run_timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation ran past {run_timeout} s")
    with open(log, "a") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN BENCH DONE" not in run.stdout:
        raise CannotRun(f"simulation did not finish, see {log}")
    print(f"scan: simulation of {cycles} cycles {time.monotonic() - start:.0f} s")

    rows = response_file.read_text().split()
    if len(rows) != cycles or any(len(row) != CHAINS or set(row) - {"0", "1"} for row in rows):
        raise CannotRun(f"{response_file}: {len(rows)} rows of {cycles}, or a bit not 0 or 1")
    return [[int(row[CHAINS - 1 - chain]) for row in rows] for chain in range(CHAINS)]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/bilby_hpart/7_final.v")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from, in place of --netlist")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/bilby_hpart/reports/5_1_scan_chains.txt",
                        help="chain table of the flow; the .order listing beside it is read too")
    parser.add_argument("--out", type=Path, default=ROOT / "build/sim/scan_shift")
    parser.add_argument("--macro-model", type=Path, default=ROOT / "views/fakeregfile_128x64.sv")
    parser.add_argument("--clock-gate-model", type=Path, default=ROOT / "tb/clock_gate_cell.sv")
    parser.add_argument("--bench", type=Path, default=ROOT / "tb/scan_shift_tb.sv")
    parser.add_argument("--pattern-bits", type=int, default=128,
                        help="bits checked at scan_out beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--compile-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()
    for name in ("netlist", "odb", "chains", "out", "macro_model", "clock_gate_model", "bench"):
        if getattr(args, name) is not None:
            setattr(args, name, getattr(args, name).resolve())

    args.out.mkdir(parents=True, exist_ok=True)
    report_path = args.out / "scan_shift.rpt"
    lines = []
    start = time.monotonic()

    try:
        if args.odb is not None:
            if not args.odb.is_file():
                raise CannotRun(f"{args.odb} is missing")
            args.netlist = netlist_from_database(args.odb, args.out, args.run_timeout)
        for path in (args.netlist, args.macro_model, args.clock_gate_model, args.bench):
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        args.netlist = without_supplies(args.netlist, args.out)
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

        # Models, netlist and chains
        liberty_models = build_cell_models(flow_home, args.out, args.compile_timeout)
        masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", args.netlist.read_text(), re.M)
        masters = [master for master in masters if master not in ("module",)]
        cell_models, output_pins = select_models(masters, liberty_models, args.clock_gate_model, args.out)
        netlist = Netlist(args.netlist, output_pins)
        report = read_report(args.chains)
        results, off_chain, scan_count, plain = trace_chains(netlist, report)

        # Expected length and parity; a chain that cannot be traced is
        # simulated at the report's length so that the run still shows it.
        for chain, result in results.items():
            if result["traced"]:
                result["length"] = len(result["flops"])
            else:
                result["length"] = len(report.get(chain, {"flops": []})["flops"])
                result["parity"] = result["length"] % 2
        longest = max(result["length"] for result in results.values())
        cycles = longest + args.pattern_bits
        streams = {chain: chain_stream(chain, cycles, args.seed) for chain in range(CHAINS)}

        sources = [cell_models, args.clock_gate_model, args.macro_model, args.netlist, args.bench]
        outputs = simulate(sources, "scan_shift_tb", args.out, cycles, streams, args.seed,
                           args.compile_timeout, args.run_timeout, args.out / "verilator.log")

        # Bit by bit at scan_out
        for chain, result in results.items():
            length, parity = result["length"], result["parity"]
            stream = streams[chain]
            mismatches = [cycle for cycle in range(length, cycles)
                          if outputs[chain][cycle] != stream[cycle - length] ^ parity]
            checked = stream[:cycles - length]
            result["checked"] = cycles - length
            result["mismatches"] = len(mismatches)
            if length == 0:
                result["problems"].append("no flops to shift through")
            elif mismatches:
                result["problems"].append(f"simulation: {len(mismatches)} of {cycles - length} bits wrong, "
                                          f"first at cycle {mismatches[0]}")
            transitions = {(a, b) for a, b in zip(checked, checked[1:])}
            if not {(0, 1), (1, 0)} <= transitions:
                result["problems"].append("checked stream lacks a transition")

    except CannotRun as error:
        message = f"SCAN SHIFT FAIL: cannot run: {error}"
        report_path.write_text(message + "\n")
        print(message)
        return 2
    except Exception as error:
        message = f"SCAN SHIFT FAIL: cannot run: {type(error).__name__}: {error}"
        report_path.write_text(message + "\n")
        print(message)
        return 2

    # Report
    lines.append(f"netlist   {args.netlist}")
    lines.append(f"report    {args.chains}")
    lines.append(f"cycles    {cycles} (longest chain {longest} + {args.pattern_bits} pattern bits), "
                 f"scan_en=1 test_mode=1, resets high, functional inputs random")
    lines.append("")
    lines.append(f"{'chain':>5} {'domain':<9} {'netlist':>7} {'report':>7} {'parity':>6} {'checked':>7} "
                 f"{'wrong':>6}  result")
    failed = 0
    for chain in range(CHAINS):
        result = results[chain]
        listed = len(report.get(chain, {"flops": []})["flops"])
        traced = str(len(result["flops"])) if result["traced"] else "broken"
        parity = "invert" if result["parity"] else "true"
        verdict = "pass" if not result["problems"] else "FAIL"
        failed += bool(result["problems"])
        lines.append(f"{chain:>5} {DOMAINS[chain]:<9} {traced:>7} {listed:>7} {parity:>6} "
                     f"{result['checked']:>7} {result['mismatches']:>6}  {verdict}")
    lines.append("")
    for chain in range(CHAINS):
        for problem in results[chain]["problems"][:5]:
            lines.append(f"chain {chain} FAIL: {problem}")
        if len(results[chain]["problems"]) > 5:
            lines.append(f"chain {chain} FAIL: {len(results[chain]['problems']) - 5} more problems")
    if off_chain:
        lines.append(f"FAIL: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        lines.append(f"FAIL: {len(plain)} flops or latches without scan, first {plain[0]}")

    chained = sum(len(result["flops"]) for result in results.values())
    seconds = time.monotonic() - start
    if failed or off_chain or plain:
        verdict = (f"SCAN SHIFT FAIL: {failed} of {CHAINS} chains fail, "
                   f"{len(off_chain)} of {scan_count} scan flops off chain, {len(plain)} without scan ({seconds:.0f} s)")
    else:
        verdict = (f"SCAN SHIFT PASS: {CHAINS} chains, {chained} flops, longest {longest}, "
                   f"{cycles} shift cycles ({seconds:.0f} s)")
    lines.append(verdict)
    report_path.write_text("\n".join(lines) + "\n")
    for line in lines:
        if "FAIL" in line and line != verdict:
            print(line)
    print(verdict)
    return 1 if failed or off_chain or plain else 0


if __name__ == "__main__":
    sys.exit(main())
