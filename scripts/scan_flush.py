#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Scan flush simulation of a gate-level netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
TESTBENCH = os.path.join(ROOT, "tb", "scan_flush_tb.sv")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


def fail(text):
    print(f"FLUSH FAIL {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {}
            elif words[0] in ("domain", "length", "inversions") and current is not None:
                chains[current][words[0]] = words[1]
            elif words[0] == "end":
                current = None
            elif words[0].startswith("spare_"):
                fail(f"chain {current} in {path} holds the spare flip-flop {words[0]}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if "length" not in chain or "inversions" not in chain:
            fail(f"chain {index} in {path} has no length or inversion count")
    return chains


# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------
def write_netlist(database, work):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1",
                             "-exit", script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout.rstrip())
        fail(f"could not write a netlist from {database}")
    return netlist


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog covers only the RVT cells. The other flavours have the
# same functions, so each flavour that the netlist uses gets a renamed copy
# in the work folder.
def cell_models(netlist, platform, work):
    with open(netlist) as handle:
        flavours = sorted(set(re.findall(r"_ASAP7_75t_(L|R|SL)\b", handle.read())))
    if not flavours:
        fail(f"no ASAP7 cells in {netlist}")
    source_dir = os.path.join(platform, "verilog", "stdcell")
    models = []
    for flavour in flavours:
        for name in MODEL_FILES:
            source = os.path.join(source_dir, name)
            if not os.path.isfile(source):
                fail(f"cell model {source} not found")
            with open(source) as handle:
                text = handle.read()
            target = os.path.join(work, f"{flavour}_{name}")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return flavours, models


# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------
# The spare islands' scan flip-flops have their clock, data, scan input and
# scan enable tied low and are on no chain, so they are counted and not shifted.
def spare_flops(netlist):
    with open(netlist) as handle:
        return len(re.findall(r"^\s*SDFH\w+\s+\\?spare_\w+", handle.read(), re.MULTILINE))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (arguments.netlist or arguments.database, arguments.chains, TESTBENCH):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    os.makedirs(arguments.work, exist_ok=True)

    if arguments.database:
        arguments.netlist = write_netlist(arguments.database, arguments.work)

    chains = read_chains(arguments.chains)
    chain_file = os.path.join(arguments.work, "chains.hex")
    with open(chain_file, "w") as handle:
        for index in range(CHAINS):
            handle.write("%08x%08x\n" % (int(chains[index]["inversions"]) % 2,
                                         int(chains[index]["length"])))

    flavours, models = cell_models(arguments.netlist, platform, arguments.work)
    spares = spare_flops(arguments.netlist)
    macros = sorted(os.path.join(ROOT, "macros", name)
                    for name in os.listdir(os.path.join(ROOT, "macros"))
                    if name.endswith(".sv"))
    image = os.path.join(arguments.work, "scan_flush.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    run_log = os.path.join(arguments.work, "run.log")

    start = time.time()
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image,
               TESTBENCH, *macros, arguments.netlist, *models]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    compiled = time.time()
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "20", compile_log])
        fail(f"iverilog stopped with status {result.returncode}, see {compile_log}")

    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image, f"+chains={chain_file}"],
                                    stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    finished = time.time()

    with open(run_log) as handle:
        output = handle.read()
    print(output.rstrip())
    print(f"netlist {arguments.netlist}, flavours {' '.join(flavours)}")
    print(f"spare flip-flops: {spares} in the netlist, none in the chain table, left out as spares")
    print(f"compile {compiled - start:.1f} s, simulation {finished - compiled:.1f} s")
    verdicts = re.findall(r"^FLUSH (PASS|FAIL)", output, re.MULTILINE)
    if result.returncode != 0 or verdicts != ["PASS"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
