#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode


def chain_lengths(report):
    lengths = {}
    with open(report) as handle:
        next(handle, None)
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def trace_chains(netlist):
    # Scan data inputs, buffer and latch inputs by net, and their outputs
    loads = {}
    outputs = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.MULTILINE | re.DOTALL):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.DOTALL)}
        if master.startswith("sg13g2_sdf"):
            stage, into, out = "flop", "SCD", "Q"
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            stage, into, out = "buffer", "A", "X"
        elif master.startswith("sg13g2_dllrq"):
            stage, into, out = "latch", "D", "Q"
        else:
            continue
        if into in pins and out in pins:
            loads.setdefault(pins[into], []).append((stage, name))
            outputs[name] = pins[out]
    for target, source in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", netlist, re.MULTILINE):
        loads.setdefault(source, []).append(("buffer", f"assign {target}"))
        outputs[f"assign {target}"] = target

    chains = {}
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        chain = []
        while True:
            # Next flop, latch or scan_out behind any buffers on this net
            found = []
            nets = [net]
            seen = set()
            while nets:
                current = nets.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == f"scan_out[{k}]":
                    found.append(("end", current))
                for stage, name in loads.get(current, []):
                    if stage == "buffer":
                        nets.append(outputs[name])
                    else:
                        found.append((stage, name))
            if len(found) != 1:
                fail(f"chain {k}: {len(found)} scan paths leave {net} after {len(chain)} flops")
            stage, name = found[0]
            if stage == "end":
                break
            if stage == "flop":
                if name in chain:
                    fail(f"chain {k}: loops back to {name}")
                chain.append(name)
            net = outputs[name]
        chains[k] = chain
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/06_stitch.v")
    parser.add_argument("--chains", default="build/flow/reports/06_chains.txt")
    parser.add_argument("--out", default="build/scan/shift")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    for path in (options.netlist, options.chains):
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail(f"{path} does not exist")
    out = os.path.join(ROOT, options.out)
    os.makedirs(out, exist_ok=True)

    # CHAINS
    lengths = chain_lengths(os.path.join(ROOT, options.chains))
    missing = [k for k in range(CHAINS) if k not in lengths]
    if missing:
        fail(f"chains {missing} are not in {options.chains}")
    with open(os.path.join(ROOT, options.netlist)) as handle:
        netlist = handle.read()
    # Spare flops are on no chain, and their scan pins are tied
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+(?!spare_)\S", netlist, re.MULTILINE))
    spares = len(re.findall(r"^\s*sg13g2_sdf\w+\s+spare_", netlist, re.MULTILINE))
    if flops != sum(lengths.values()):
        fail(f"the netlist has {flops} scan flops and the chains hold {sum(lengths.values())}")

    # CHAINS IN THE NETLIST
    # Each chain is traced from scan_in to scan_out through scan data pins,
    # buffers and lockup latches, and must hold as many flops as the report.
    traced = trace_chains(netlist)
    on_chains = set()
    for k in range(CHAINS):
        chain = traced[k]
        if len(chain) != lengths[k]:
            fail(f"chain {k}: {len(chain)} flops in the netlist, {lengths[k]} in {options.chains}")
        if on_chains & set(chain):
            fail(f"chain {k}: shares flops with an earlier chain")
        on_chains |= set(chain)
    if len(on_chains) != flops:
        fail(f"{flops - len(on_chains)} scan flops of the netlist are on no chain")
    print(f"chains traced in the netlist: {', '.join(str(len(traced[k])) for k in range(CHAINS))} flops")

    # KIT MODELS
    # Yosys models the cells from the typical Liberty; the clock gate's model is our own.
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = os.path.join(out, "liberty_cells.v")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {cells}"],
           os.path.join(out, "cells.log")):
        fail("yosys could not write the cell models")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

    # BUILD AND RUN
    image = os.path.join(out, "shift.vvp")
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "check_scan_shift_tb", "-o", image,
             cells, "scripts/sg13g2_slgcp_1.v",
             os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
             os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             options.netlist, "scripts/check_scan_shift_tb.sv"]
    if run(build, os.path.join(out, "build.log")):
        fail(f"iverilog could not build the netlist, see {options.out}/build.log")
    log = os.path.join(out, "shift.log")
    arguments = [f"+length{k}={lengths[k]}" for k in range(CHAINS)] + [f"+seed={options.seed}"]
    status = run(["vvp", "-n", image] + arguments, log)
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status or verdict != ["SCAN SHIFT PASS"]:
        fail(f"{options.netlist}, see {options.out}/shift.log")
    print(f"SCAN SHIFT PASS: {options.netlist}, {flops} scan flops in {CHAINS} chains, {spares} spare flops apart")


if __name__ == "__main__":
    main()
