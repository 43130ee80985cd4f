#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAINS = 16
REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
PASS_THROUGH = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTING = re.compile(r"^(INVx|CKINVDCx)")
SIMULATION_TIMEOUT = 3600


class ChainError(Exception):
    pass


# ---------------------------------------------------------------- netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, index):
    """Read one net reference at tokens[index] and return (name, next index)."""
    name = tokens[index].lstrip("\\")
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def read_netlist(path, top):
    """Return the instances of module top as {name: (cell, {pin: net})}, and its assigns."""
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise ChainError(f"{path} has no module {top}")
    end = text.find("endmodule", start.start())
    tokens = TOKEN.findall(text[start.start():end])
    instances = {}
    assigns = []
    index = tokens.index(";") + 1
    while index < len(tokens):
        word = tokens[index]
        if word in ("input", "output", "inout", "wire"):
            index = tokens.index(";", index) + 1
        elif word == "assign":
            target, index = net_name(tokens, index + 1)
            source, index = net_name(tokens, index + 1)
            assigns.append((target, source))
            index = tokens.index(";", index) + 1
        else:
            cell = word
            name = tokens[index + 1].lstrip("\\")
            pins = {}
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                net, index = net_name(tokens, index)
                pins[pin] = net
                index += 1
            instances[name] = (cell, pins)
            index += 2
    return instances, assigns


# ---------------------------------------------------------------- trace

def trace_chains(instances, assigns):
    """Follow SI from each scan_in through buffers and inverters to scan_out."""
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDF") and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", name))
        elif PASS_THROUGH.match(cell) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("stage", name))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target))

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            # walk the buffer tree of this net to the next SI pin or to scan_out
            ends = []
            stack = [(net, 0)]
            while stack:
                current, parity = stack.pop()
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    ends.append(("port", current, parity))
                for kind, name in loads.get(current, []):
                    if kind == "flop":
                        ends.append(("flop", name, parity))
                    elif kind == "assign":
                        stack.append((name, parity))
                    else:
                        cell, pins = instances[name]
                        if "Y" in pins:
                            stack.append((pins["Y"], parity ^ bool(INVERTING.match(cell))))
            where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
            if not ends:
                raise ChainError(f"chain {chain} stops {where} ({len(flops)} flops)")
            if len(ends) > 1:
                names = ", ".join(end[1] for end in ends[:3])
                raise ChainError(f"chain {chain} forks {where} to {names}")
            kind, name, parity = ends[0]
            inversions += parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends on {name}")
                break
            if name in seen:
                raise ChainError(f"chain {chain} loops at {name}")
            seen.add(name)
            cell, pins = instances[name]
            # A falling-edge flop behind a rising-edge one shifts in the same
            # cycle, so the chain length in cycles would need the edge order.
            if not cell.startswith("SDFH"):
                raise ChainError(f"chain {chain} holds the falling-edge flop {name} ({cell}), "
                                 "which this test does not model")
            flops.append(name)
            inversions += 1
            net = pins.get("QN")
            if net is None:
                raise ChainError(f"chain {chain} stops at {name}, whose QN is open")
        chains.append({"flops": flops, "invert": inversions % 2})
    return chains


# ---------------------------------------------------------------- faults

def cut_chain(text, flop):
    """Tie the SI pin of one flop low in the simulation copy."""
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_]\w*", flop) else flop
    instance = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if not instance:
        raise ChainError(f"cannot find {flop} in the netlist")
    pin = re.compile(r"\.SI\((\\\S+ |[^()]*)\)")
    match = pin.search(text, instance.end())
    return text[:match.start()] + ".SI(1'b0)" + text[match.end():]


# ---------------------------------------------------------------- main

def write_netlist(odb, netlist, log):
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n"
                     "set removed {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "    foreach master [$lib getMasters] {\n"
                     "        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {\n"
                     "            lappend removed [$master getName]\n"
                     "        }\n"
                     "    }\n"
                     "}\n"
                     f"write_verilog -remove_cells $removed {netlist}\n")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise ChainError(f"openroad could not write the netlist of {odb} (see {log})")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="flat gate-level netlist")
    parser.add_argument("--out", default=os.path.join(REPO, "build/scan_shift"))
    parser.add_argument("--top", default="precoder")
    parser.add_argument("--bits", type=int, default=256, help="bits checked at each scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs of Verilator")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie SI of the middle flop of CHAIN low after the trace")
    args = parser.parse_args()
    if args.break_chain is not None and not 0 <= args.break_chain < CHAINS:
        parser.error(f"--break-chain takes a chain from 0 to {CHAINS - 1}")

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    try:
        netlist = args.netlist
        if args.odb:
            netlist = os.path.join(args.out, "netlist.v")
            write_netlist(os.path.abspath(args.odb), netlist, os.path.join(args.out, "netlist.log"))
        instances, assigns = read_netlist(netlist, args.top)
        chains = trace_chains(instances, assigns)
    except (ChainError, OSError) as error:
        print(f"FAIL  {error}")
        print("scan_shift: FAIL")
        return 1

    # ------------------------------------------------------------ chains
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    on_chains = sum(len(chain["flops"]) for chain in chains)
    print(f"{'chain':>5}  {'flops':>6}  {'parity':<13}  first and last flop")
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        print(f"{index:>5}  {len(flops):>6}  {'inverting' if chain['invert'] else 'non-inverting':<13}"
              f"  {flops[0] if flops else '-'} .. {flops[-1] if flops else '-'}")
    print(f"{'total':>5}  {on_chains:>6}  of {scan_flops} scan flops in the netlist")
    if on_chains != scan_flops or any(not chain["flops"] for chain in chains):
        print(f"FAIL  {scan_flops - on_chains} scan flops are on no chain")
        print("scan_shift: FAIL")
        return 1

    # ------------------------------------------------------------ simulation copy
    # The kit's models exist for RVT alone. LVT and SLVT cells have the same
    # function, so the copy renames them to their RVT twins.
    text = open(netlist).read()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        victim = flops[len(flops) // 2]
        text = cut_chain(text, victim)
        print(f"fault: SI of {victim} (flop {len(flops) // 2} of chain {args.break_chain}) tied low")
    simulated = os.path.join(args.out, "netlist_sim.v")
    open(simulated, "w").write(text)

    # Icarus reads the kit's sequential models as they are and shows unknown
    # values. Verilator cannot read their UDP tables, so it takes the project's
    # own models of the scan flops and clock gates and starts from random state.
    pattern = "asap7sc7p5t_*_RVT_*.v" if args.simulator == "icarus" else "asap7sc7p5t_*_RVT_TT_201020.v"
    models = sorted(glob.glob(os.path.join(CELL_MODELS, pattern)))
    if args.simulator == "verilator":
        models.append(os.path.join(REPO, "tb/asap7_seq_models.v"))
    macros = sorted(glob.glob(os.path.join(REPO, "tb/macros/*.v")))
    if len(models) < 5 or len(macros) < 3:
        print(f"FAIL  cell models missing: {len(models)} in {CELL_MODELS}, {len(macros)} macros")
        print("scan_shift: FAIL")
        return 1
    sources = [os.path.join(REPO, "tb/scan_shift_tb.sv"), simulated] + macros + models

    # ------------------------------------------------------------ compile
    compile_log = os.path.join(args.out, "compile.log")
    if args.simulator == "icarus":
        image = os.path.join(args.out, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources
        run = ["vvp", "-n", image]
    else:
        objects = os.path.join(args.out, "verilator")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                   "--top-module", "scan_shift_tb", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", objects] + sources
        run = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]
    with open(compile_log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    # Icarus reports each conditional edge path of the kit's flop models as
    # unsupported and ignores it, which costs only path delays.
    errors = [line for line in open(compile_log)
              if args.simulator == "icarus" and "sorry: ifnone" not in line]
    if result.returncode != 0 or errors:
        print(f"FAIL  {args.simulator} could not compile the testbench "
              f"({''.join(errors[:3]).strip() or compile_log})")
        print("scan_shift: FAIL")
        return 1
    compiled = time.time()

    # ------------------------------------------------------------ simulate
    plusargs = [f"+bits={args.bits}", f"+seed={args.seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['invert']}"]
    simulation_log = os.path.join(args.out, "simulation.log")
    try:
        with open(simulation_log, "w") as output:
            result = subprocess.run(run + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = None
    finished = time.time()

    # ------------------------------------------------------------ result
    lines = open(simulation_log).read().splitlines()
    reports = [line for line in lines if re.match(r"chain\s+\d+\s+\d+ flops", line)]
    messages = [line for line in lines if re.match(r"chain \d+: ", line)]
    passed = returncode == 0 and len(reports) == CHAINS \
        and any(line.startswith("SCAN SHIFT PASS") for line in lines)
    for line in messages[:10] + reports:
        print(line)
    if returncode is None:
        print(f"FAIL  simulation timed out after {SIMULATION_TIMEOUT} s")
    elif not passed:
        print("\n".join(lines[-3:]))
    print(f"netlist {netlist}: {len(instances)} instances, {CHAINS} chains, {on_chains} flops")
    print(f"time: {compiled - started:.0f} s to trace and compile, "
          f"{finished - compiled:.0f} s to simulate ({args.simulator})")
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
