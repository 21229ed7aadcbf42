#!/usr/bin/env python3
"""MCOR scan shift simulation."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
CORE_CHAINS = range(1, CHAINS)
KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_check.sv")
SIMULATION_TIMEOUT = 900


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            chain, clock, length, first, last = line.split()
            chains[int(chain)] = {"clock": clock, "length": int(length), "first": first, "last": last}
    return chains


def check_chains(chains):
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the stitch report lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    if chains[0]["clock"] != "clk_fab":
        fail(f"chain 0 is on {chains[0]['clock']}, expected clk_fab")
    for chain in CORE_CHAINS:
        if chains[chain]["clock"] != "clk_core":
            fail(f"chain {chain} is on {chains[chain]['clock']}, expected clk_core")
    core_lengths = [chains[chain]["length"] for chain in CORE_CHAINS]
    if max(core_lengths) - min(core_lengths) > 1:
        fail(f"core chains are unbalanced, lengths {core_lengths}")


def find_flop(order_path, chain, position):
    with open(order_path) as order:
        for line in order:
            if line.startswith("#"):
                continue
            fields = line.split()
            if int(fields[0]) == chain and int(fields[1]) == position:
                return fields[2]
    fail(f"chain {chain} has no flop at position {position}")


def verilog_name(name):
    """Instance name as write_verilog prints it, escaped unless plain."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cut_link(netlist, copy, flop):
    """Tie a flop's scan input low in a copy of the netlist."""
    with open(netlist) as source:
        text = source.read()
    name = verilog_name(flop)
    start = text.find(" " + name + " (")
    if start < 0:
        start = text.find(" " + name + "(")
    if start < 0:
        fail(f"instance {flop} not found in {netlist}")
    end = text.find(";", start)
    pin = re.compile(r"\.SCD\(([^()]*)\)")
    match = pin.search(text, start, end)
    if match is None:
        fail(f"instance {flop} has no SCD connection")
    print(f"scan_shift: cutting the link into {flop} (SCD was {match.group(1).strip()})")
    text = text[:match.start()] + ".SCD(1'b0)" + text[match.end():]
    with open(copy, "w") as target:
        target.write(text)


def ideal_clocks(netlist, copy, order_path, chains):
    """Drive every chained flop's clock pin from its port in a copy of the netlist.

    The simulation has no delays, so a flop behind more clock buffers than
    its neighbour in the chain would take the neighbour's new value in the
    same edge. Shift timing is left to the sign-off shift mode.
    """
    clocks = {}
    with open(order_path) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            chain, _, flop = line.split()
            clocks[flop.replace("\\", "")] = chains[int(chain)]["clock"]
    with open(netlist) as source:
        statements = source.read().split(";")
    instance = re.compile(r"\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\(")
    clock_pin = re.compile(r"\.CLK\([^()]*\)")
    driven = 0
    for index, statement in enumerate(statements):
        match = instance.match(statement)
        if match is None:
            continue
        name = match.group(2).lstrip("\\").replace("\\", "")
        port = clocks.get(name)
        if port is None:
            continue
        statements[index], count = clock_pin.subn(f".CLK({port})", statement, count=1)
        driven += count
    if driven != len(clocks):
        fail(f"found the clock pins of {driven} of {len(clocks)} chained flops in {netlist}")
    with open(copy, "w") as target:
        target.write(";".join(statements))
    print(f"scan_shift: {driven} register clock pins driven from their ports, since the simulation has no delays")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/scan_stitch/stitched.v")
    parser.add_argument("--chains", default="build/scan_stitch/chains.txt")
    parser.add_argument("--order", default="build/scan_stitch/order.txt")
    parser.add_argument("--out", default="build/scan_stitch/shift")
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="tie the scan input of one flop low in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_MODELS)
    models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    for path in models + [arguments.netlist, arguments.chains, TESTBENCH]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    chains = read_chains(arguments.chains)
    check_chains(chains)
    for chain in range(CHAINS):
        entry = chains[chain]
        print(f"scan_shift: chain {chain} on {entry['clock']}, {entry['length']} flops, "
              f"{entry['first']} to {entry['last']}")

    # Cut one link in a copy
    os.makedirs(arguments.out, exist_ok=True)
    netlist = arguments.netlist
    if arguments.cut:
        chain, position = (int(field) for field in arguments.cut.split(":"))
        netlist = os.path.join(arguments.out, "cut.v")
        cut_link(arguments.netlist, netlist, find_flop(arguments.order, chain, position))

    # Bypass the clock trees
    ideal = os.path.join(arguments.out, "ideal_clocks.v")
    ideal_clocks(netlist, ideal, arguments.order, chains)
    netlist = ideal

    # Compile the netlist with the kit's cell models
    image = os.path.join(arguments.out, "shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "mcor_scan_tb",
                       "-o", image] + models + [netlist, TESTBENCH]
    print(f"scan_shift: compiling {netlist}")
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        fail(f"iverilog stopped with code {result.returncode}")
    print(f"scan_shift: compiled in {time.time() - started:.0f} s")

    # Shift through every chain
    plusargs = [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
    plusargs.append(f"+seed={arguments.seed}")
    log_path = os.path.join(arguments.out, "shift.log")
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        lines = []
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift:"):
                    print(line.rstrip(), flush=True)
                    lines.append(line.strip())
            process.wait(timeout=SIMULATION_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {SIMULATION_TIMEOUT} s")
    print(f"scan_shift: simulated in {time.time() - started:.0f} s, log {log_path}")

    if process.returncode != 0:
        fail(f"vvp stopped with code {process.returncode}")
    passed = {int(match.group(1)) for line in lines
              if (match := re.match(r"scan_shift: chain (\d+) pass", line))}
    if passed != set(range(CHAINS)) or "scan_shift: PASS all 8 chains" not in lines:
        fail(f"chains {sorted(set(range(CHAINS)) - passed)} did not shift through")
    print("scan_shift: pass")


if __name__ == "__main__":
    main()
