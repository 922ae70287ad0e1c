#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist (Icarus)."""

import os
import random
import re
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_place.v"
chain_report = sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports/scan_chains.txt"
work = os.path.join("build/checks/scan", os.path.dirname(netlist).replace("/", "_"))
chains = 8


def fail(reason):
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


for path in (netlist, chain_report):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(work, exist_ok=True)

# Expected flops per chain. The lockup latch neither inverts nor adds a cycle.
expected = {}
for line in open(chain_report):
    header = re.match(r"chain (\d+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]", line)
    if header:
        chain = int(header.group(1))
        if header.group(3) != header.group(1) or header.group(4) != header.group(1):
            fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        expected[chain] = 0
    elif line.strip() and not line.strip().startswith("scan_lockup"):
        expected[chain] += 1
if sorted(expected) != list(range(chains)):
    fail(f"{chain_report} lists chains {sorted(expected)}, expected 0 to {chains - 1}")

# Every scan flop of the netlist is in a chain
flops = len(re.findall(r"^\s*SDFH\w+\s", open(netlist).read(), re.M))
if flops != sum(expected.values()):
    fail(f"{netlist} has {flops} scan flops, the chains hold {sum(expected.values())}")

# Walking 1 in zeros, then random bits, per chain
generator = random.Random(7)
cycles = max(expected.values()) + 160
streams = []
for chain in range(chains):
    bits = [0] * cycles
    bits[16 + 4 * chain] = 1
    for cycle in range(48, cycles):
        bits[cycle] = generator.randint(0, 1)
    streams.append(bits)
with open(f"{work}/pattern.txt", "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

# Build and run
subprocess.run([sys.executable, "scripts/cell_models.py", "--simulator", "icarus", f"{work}/cells.v"], check=True)
sram_models = sorted(f"tb/sram/{name}" for name in os.listdir("tb/sram"))
build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", f"{work}/sim.vvp",
                        "tb/scan/scan_shift_tb.sv", f"{work}/cells.v", *sram_models, netlist],
                       capture_output=True, text=True)
if build.returncode:
    print(build.stdout + build.stderr)
    fail("iverilog could not build the netlist")
run = subprocess.run(["vvp", "-n", f"{work}/sim.vvp", f"+pattern={work}/pattern.txt", f"+cycles={cycles}"],
                     capture_output=True, text=True)
open(f"{work}/sim.log", "w").write(run.stdout + run.stderr)
samples = {}
for line in run.stdout.splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "SCAN":
        samples[int(fields[1])] = fields[2]
if "SCAN DONE" not in run.stdout or len(samples) != cycles:
    fail(f"simulation stopped early, see {work}/sim.log")

# Each output must repeat its input, delayed by the chain length and inverted once per flop
failed = False
for chain in range(chains):
    output = [samples[cycle][chains - 1 - chain] for cycle in range(1, cycles + 1)]
    measured = None
    for length in range(1, cycles - 64):
        inversion = None
        for cycle in range(length, cycles + 1):
            bit = output[cycle - 1]
            if bit not in "01":
                break
            difference = int(bit) ^ streams[chain][cycle - length]
            if inversion is None:
                inversion = difference
            elif difference != inversion:
                break
        else:
            measured = (length, inversion)
            break
    length = expected[chain]
    if measured is None:
        print(f"chain {chain}: expected {length} flops, no delayed copy of the input at scan_out[{chain}]: FAIL")
        failed = True
    elif measured != (length, length % 2):
        print(f"chain {chain}: expected {length} flops inverting {length % 2}, "
              f"measured {measured[0]} inverting {measured[1]}: FAIL")
        failed = True
    else:
        print(f"chain {chain}: {length} flops, {'inverting' if measured[1] else 'non-inverting'}: ok")

if failed:
    fail(f"{netlist} does not shift as {chain_report} lists")
print(f"SCAN SHIFT PASS: {chains} chains, {cycles} shift cycles, {netlist}")
