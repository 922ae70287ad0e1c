#!/usr/bin/env python3
"""Clock tables of the integration notes from the hand-off clock reports.

Usage: scripts/integration_tables.py HANDOFF_DIR RUN

Reads clock_arrival_SS.txt and clock_arrival_FF.txt of a hand-off folder and
prints, in reStructuredText, the mean register arrival of each clock and the
core_clk rise arrival at every SRAM clock pin and root-gate clock input, at SS
and FF, for the run named. The tables in doc/integration.rst are its output.
Exits with status 1 if a report, a line or a pin is missing.
"""
import re
import sys


def fail(reason):
    print(f"INTEGRATION TABLES FAIL: {reason}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    means = {}
    pins = {}
    for line in text:
        found = re.match(r"# mean register arrival of (\S+): ([\d.]+) ps", line)
        if found:
            means[found.group(1)] = float(found.group(2))
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unparsed line: {line}")
        pin, cell, early, late, internal = fields[0], fields[1], float(fields[2]), float(fields[3]), int(fields[4])
        pins[pin] = (cell, early, late, internal)
    for clock in ("core_clk", "fab_clk"):
        if clock not in means:
            fail(f"{path}: no mean register arrival of {clock}")
    if not pins:
        fail(f"{path}: no pin")
    return means, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: integration_tables.py HANDOFF_DIR RUN")
    folder, run = sys.argv[1], sys.argv[2]
    slow_means, slow = read(f"{folder}/clock_arrival_SS.txt")
    fast_means, fast = read(f"{folder}/clock_arrival_FF.txt")
    if set(slow) != set(fast):
        fail("the SS and FF reports name different pins")

    print(f".. table:: Mean register arrival from the clock pin, run {run} (ps)")
    print()
    print("   ============  ======  ======")
    print("   Clock         SS      FF")
    print("   ============  ======  ======")
    for clock in ("core_clk", "fab_clk"):
        print(f"   {'``' + clock + '``':<12}  {slow_means[clock]:<6.1f}  {fast_means[clock]:.1f}")
    print("   ============  ======  ======")
    print()

    rows = [pin for pin in slow if not pin.endswith("/GCLK")]
    srams = sorted(pin for pin in rows if not slow[pin][0].startswith("ICG"))
    gates = [pin for pin in rows if slow[pin][0].startswith("ICG")]
    order = ["u_ingress_gate", "u_banks_gate", "u_estimator_gate", "u_eesm_gate", "u_control_gate", "u_report_gate"]
    gates.sort(key=lambda pin: order.index(pin.split(".")[0]) if pin.split(".")[0] in order else len(order))
    bank_first = sorted(srams, key=lambda pin: (0 if "pilot_buffer" in pin else 1 if "estimator" in pin else 2, pin))
    width = max(len(f"``{pin}``") for pin in rows)
    cell_width = max(len(f"``{slow[pin][0]}``") for pin in rows)
    rule = f"   {'=' * width}  {'=' * cell_width}  ========  =====  =====  =====  ====="
    print(f".. table:: ``core_clk`` rise arrival from the clock pin, run {run} (ps)")
    print()
    print(rule)
    print(f"   {'Pin':<{width}}  {'Cell':<{cell_width}}  Internal  SS     SS     FF     FF")
    print(f"   {'':<{width}}  {'':<{cell_width}}  budget    early  late   early  late")
    print(rule)
    for pin in bank_first + gates:
        cell, early, late, internal = slow[pin]
        fast_cell, fast_early, fast_late, _ = fast[pin]
        if fast_cell != cell:
            fail(f"{pin}: {cell} at SS, {fast_cell} at FF")
        print(f"   {'``' + pin + '``':<{width}}  {'``' + cell + '``':<{cell_width}}  {internal:>8}  "
              f"{early:>5.1f}  {late:>5.1f}  {fast_early:>5.1f}  {fast_late:>5.1f}")
    print(rule)


main()
