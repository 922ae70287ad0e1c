#!/usr/bin/env python3
"""Standard-cell idle power as a share of full load, from the idle and workload runs."""

import os
import re
import shutil
import subprocess
import sys

netlist = os.environ.get("POWER_NETLIST", "build/flow/3_place.v")
database = os.environ.get("POWER_DB", "build/flow/3_place.odb")
spef = os.environ.get("POWER_SPEF", "")
limit_pct = 15.0
period_ns = "0.94118"
work = os.path.join("build/checks/power", os.path.dirname(netlist).replace("/", "_"))


def fail(reason):
    print(f"IDLE POWER FAIL: {reason}")
    sys.exit(1)


for path in [netlist, database] + ([spef] if spef else []):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(work, exist_ok=True)
inputs = {path: os.path.getmtime(path) for path in [netlist, database] + ([spef] if spef else [])}

# Netlist under the top-level testbench, cell pins traced. Verilator leaves names
# that begin with an underscore out of its dump, so the synthesized names of
# cells and nets (_123_) are renamed to n_123_ for the run and back in the dump.
subprocess.run([sys.executable, "scripts/cell_models.py", "--simulator", "verilator", f"{work}/cells.v"], check=True)
netlist_text = open(netlist).read()
if re.search(r"\bn_\d+_\b", netlist_text):
    fail(f"{netlist} already has names of the form n_123_")
open(f"{work}/netlist.v", "w").write(re.sub(r"\b_(\d+)_\b", r"n_\1_", netlist_text))

# Tracing the testbench's own variables stops Verilator, so the wrapper and the
# bench are traced only on the lines that instantiate the bench and the design.
def around(path, first_pattern):
    lines = open(path).read().splitlines()
    first = next(number for number, line in enumerate(lines, 1) if re.match(first_pattern, line))
    last = next(number for number, line in enumerate(lines, 1) if number >= first and line.strip().endswith(");"))
    return f'tracing_off -file "{path}" -lines 1-{first - 1}\ntracing_off -file "{path}" -lines {last + 1}-{len(lines)}\n'


with open(f"{work}/trace.vlt", "w") as handle:
    handle.write("`verilator_config\n")
    handle.write('tracing_off -file "tb/sram/*"\n')
    handle.write(around("tb/power/power_trace.sv", r"\s*lory_bfd_tb bench"))
    handle.write(around("tb/lory_bfd_tb.sv", r"\s*lory_bfd dut"))
sram_models = sorted(f"tb/sram/{name}" for name in os.listdir("tb/sram"))
build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace",
                        "--top-module", "power_trace", f"{work}/trace.vlt",
                        "tb/power/power_trace.sv", "tb/lory_bfd_tb.sv", f"{work}/cells.v", *sram_models,
                        f"{work}/netlist.v",
                        "--Mdir", f"{work}/obj", "-j", "4", "-o", "sim"], capture_output=True, text=True)
open(f"{work}/build.log", "w").write(build.stdout + build.stderr)
if build.returncode:
    fail(f"Verilator could not build the netlist, see {work}/build.log")


def simulate(test, *plusargs):
    run = subprocess.run([f"{work}/obj/sim", f"+test={test}", *plusargs, f"+period_ns={period_ns}"],
                         capture_output=True, text=True)
    log = f"{work}/{test}{'_vcd' if plusargs else ''}.log"
    open(log, "w").write(run.stdout + run.stderr)
    return run.stdout, log


# Windows and verdicts from plain runs, then the same runs dumped in their window
windows = {"idle": ("FIGURE idle_start_ns", "FIGURE idle_end_ns"),
           "workload": ("WINDOW sweep_start_ns", "WINDOW sweep_end_ns")}
power = {}
for test, (start_key, end_key) in windows.items():
    output, log = simulate(test)
    if "BENCH PASS" not in output.splitlines() or "BENCH FAIL" in output:
        fail(f"the {test} run does not pass on {netlist}, see {log}")
    figures = dict(re.findall(r"^(\w+ \w+) ([\d.]+)$", output, re.M))
    if start_key not in figures or end_key not in figures:
        fail(f"the {test} run gave no window, see {log}")
    start, end = figures[start_key], figures[end_key]
    output, log = simulate(test, f"+vcd={work}/{test}_renamed.vcd", f"+from_ns={start}", f"+to_ns={end}")
    if "WINDOW dumped" not in output:
        fail(f"the {test} run wrote no activity, see {log}")
    with open(f"{work}/{test}_renamed.vcd", "rb") as source, open(f"{work}/{test}.vcd", "wb") as target:
        for line in source:
            target.write(re.sub(rb"\bn_(\d+)_\b", rb"_\1_", line))
            if line.startswith(b"$enddefinitions"):
                break
        shutil.copyfileobj(source, target)
    os.remove(f"{work}/{test}_renamed.vcd")

    # Power in that window
    environment = dict(os.environ, POWER_DB=database, POWER_SPEF=spef, POWER_VCD=f"{work}/{test}.vcd",
                       POWER_SCOPE="power_trace/bench/dut")
    report = subprocess.run(["openroad", "-no_init", "-exit", "scripts/idle_power.tcl"], env=environment,
                            capture_output=True, text=True)
    text = report.stdout + report.stderr
    open(f"{work}/{test}_power.log", "w").write(text)
    groups = {name: float(total) for name, total in
              re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)}
    if report.returncode or "Total" not in groups or "Macro" not in groups:
        fail(f"no power report for the {test} window, see {work}/{test}_power.log")

    # Activity must come from the dump, not from defaults
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    share = 0.0
    if annotated and missing:
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1)))
    if share < 95.0:
        fail(f"the {test} dump annotates {share:.1f}% of the pins, see {work}/{test}_power.log")
    power[test] = (groups["Total"] - groups["Macro"] - groups.get("Pad", 0.0), groups["Macro"], start, end)
    print(f"{test}: {start} to {end} ns, standard cells {power[test][0] * 1e3:.3g} mW, "
          f"SRAMs {power[test][1] * 1e3:.3g} mW")

for path, stamp in inputs.items():
    if os.path.getmtime(path) != stamp:
        fail(f"{path} changed during the run")

parasitics = "SPEF " + spef if spef else "estimated from placement"
print(f"corner TT, parasitics {parasitics}")
ratio = 100.0 * power["idle"][0] / power["workload"][0]
verdict = "PASS" if ratio <= limit_pct else "FAIL"
print(f"IDLE POWER {verdict}: standard-cell idle power {ratio:.1f}% of full load (limit {limit_pct:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
