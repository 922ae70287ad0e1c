#!/usr/bin/env python3
"""Manifest of the hand-off folder, with a summary of the abstract and the timing models."""

import collections
import hashlib
import os
import re
import sys

flow = sys.argv[1]
target = os.path.join(flow, "handoff")
design = "lory_bfd"

views = [
    (f"{design}.gds", "routed layout, SRAMs as abstract cells", "make gds, copied"),
    (f"{design}.lef", "abstract: signal pins, M8/M9 supply straps as pins, M1 to M7 obstructed", "flow/handoff.tcl, flow/abstract_lef.tcl"),
    (f"{design}.v", "scan-inserted routed netlist", "flow/handoff.tcl"),
    (f"{design}_func.sdc", "function mode as signed off, port budgets resolved on this layout", "flow/handoff_sdc.tcl"),
    (f"{design}_shift.sdc", "scan shift mode as signed off, tester budgets resolved on this layout", "flow/handoff_sdc.tcl"),
    (f"{design}_SS.lib", "timing model at SS, extracted parasitics", "flow/handoff.tcl"),
    (f"{design}_FF.lib", "timing model at FF, extracted parasitics", "flow/handoff.tcl"),
    (f"{design}_SS.spef", "parasitics extracted for SS", "flow/handoff.tcl"),
    (f"{design}_FF.spef", "parasitics extracted for FF", "flow/handoff.tcl"),
    ("clock_arrival_SS.txt", "core_clk arrival at the 15 SRAM clock pins and 6 root gates, SS", "scripts/clock_arrival.tcl"),
    ("clock_arrival_FF.txt", "core_clk arrival at the 15 SRAM clock pins and 6 root gates, FF", "scripts/clock_arrival.tcl"),
    ("scan_chains.txt", "scan chain order, flop counts, first and last flop, lockup latch", "scripts/scan_table.py"),
]

missing = [name for name, _, _ in views if not os.path.isfile(os.path.join(target, name))]
if missing:
    sys.exit(f"manifest: missing from {target}: {' '.join(missing)}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


lines = [f"# {design} hand-off views, built by make handoff from {os.path.join(flow, '6_final.odb')}",
         f"# database sha256 {digest(os.path.join(flow, '6_final.odb'))}", ""]
width = max(len(name) for name, _, _ in views)
for name, contents, source in views:
    size = os.path.getsize(os.path.join(target, name))
    lines.append(f"{name.ljust(width)}  {size:>11,d} B  {contents} ({source})")
lines.append("")
lines.append("sha256")
for name, _, _ in views:
    lines.append(f"  {digest(os.path.join(target, name))}  {name}")

# Abstract: signal pins by edge and layer, supply shapes, obstructions
text = open(os.path.join(target, f"{design}.lef")).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width_um, height_um = float(size.group(1)), float(size.group(2))
edges = collections.Counter()
supplies = collections.Counter()
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    layer = None
    for token in re.finditer(r"LAYER (\S+) ;|RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body):
        if token.group(1):
            layer = token.group(1)
            continue
        x0, y0, x1, y1 = (float(value) for value in token.groups()[1:])
        if name in ("VDD", "VSS"):
            supplies[(name, layer)] += 1
            continue
        edge = ("west" if x0 <= 0 else "east" if x1 >= width_um else "south" if y0 <= 0 else
                "north" if y1 >= height_um else "inside")
        edges[(edge, layer)] += 1
obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
obstruction_layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []

lines += ["", f"abstract {width_um} x {height_um} um", "  signal pins by edge and layer:"]
for (edge, layer), count in sorted(edges.items()):
    lines.append(f"    {edge:6s} {layer:4s} {count}")
lines.append(f"    total {sum(edges.values())}")
lines.append("  supply pin shapes:")
for (name, layer), count in sorted(supplies.items()):
    lines.append(f"    {name} {layer} {count} straps")
lines.append(f"  obstructions: {' '.join(obstruction_layers) or 'none'}")

# Clock to output of one port in each model, at the 5 fF load of the SDC
def clock_to_output(path, port):
    library = open(path).read()
    pin = re.search(r'pin\("%s"\) \{.*?cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)' % re.escape(port), library, re.S)
    loads = [float(value) for value in pin.group(1).split(",")]
    delays = [float(value) for value in pin.group(2).split(",")]
    index = min(range(len(loads)), key=lambda item: abs(loads[item] - 5.0))
    return loads[index], delays[index]


lines += ["", "clock to output, rise, core_clk to port:"]
for port in ("rpt_valid", "pil_ready"):
    for corner in ("SS", "FF"):
        load, delay = clock_to_output(os.path.join(target, f"{design}_{corner}.lib"), port)
        lines.append(f"  {port:10s} {corner} {delay:7.1f} ps at {load} fF")

with open(os.path.join(target, "MANIFEST.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(views) + 3]))
