#!/usr/bin/env python3
"""Four-state simulation (Icarus) of a netlist: no control output unknown after reset."""

import os
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_place.v"
work = os.path.join("build/checks/four_state", os.path.dirname(netlist).replace("/", "_"))


def fail(reason):
    print(f"FOUR STATE FAIL: {reason}")
    sys.exit(1)


if not os.path.isfile(netlist):
    fail(f"{netlist} is missing")
os.makedirs(work, exist_ok=True)

# Build and run
subprocess.run([sys.executable, "scripts/cell_models.py", "--simulator", "icarus", f"{work}/cells.v"], check=True)
sram_models = sorted(f"tb/sram/{name}" for name in os.listdir("tb/sram"))
build = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", f"{work}/sim.vvp",
                        "tb/four_state/four_state_tb.sv", f"{work}/cells.v", *sram_models, netlist],
                       capture_output=True, text=True)
if build.returncode:
    print(build.stdout + build.stderr)
    fail("iverilog could not build the netlist")
run = subprocess.run(["vvp", "-n", f"{work}/sim.vvp"], capture_output=True, text=True)
open(f"{work}/sim.log", "w").write(run.stdout + run.stderr)

lines = [line for line in run.stdout.splitlines() if "$finish" not in line]
print("\n".join(lines[-14:]))
verdicts = [line for line in lines if line.startswith("FOUR STATE ")]
if not verdicts:
    fail(f"the simulation gave no verdict, see {work}/sim.log")
if run.returncode or not verdicts[-1].startswith("FOUR STATE PASS"):
    sys.exit(1)
