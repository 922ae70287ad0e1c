#!/usr/bin/env python3
"""Scan chain order table for the hand-off, from the stitching report."""

import re
import sys

chain_report, table = sys.argv[1], sys.argv[2]
chains = 8

elements = {}
chain = None
for number, line in enumerate(open(chain_report), 1):
    header = re.fullmatch(r"chain (\d+) length (\d+) in (scan_in\[\d+\]) out (scan_out\[\d+\])", line.strip())
    if header:
        chain = int(header.group(1))
        elements[chain] = {"length": int(header.group(2)), "in": header.group(3), "out": header.group(4), "cells": []}
    elif line.startswith("  ") and line.strip() and chain is not None:
        elements[chain]["cells"].append(line.strip().replace("\\", ""))
    elif line.strip():
        sys.exit(f"scan table: {chain_report} line {number} is not understood: {line.strip()}")
if sorted(elements) != list(range(chains)):
    sys.exit(f"scan table: {chain_report} lists chains {sorted(elements)}, expected 0 to {chains - 1}")

rows = []
for chain in range(chains):
    entry = elements[chain]
    cells = entry["cells"]
    if len(cells) != entry["length"]:
        sys.exit(f"scan table: chain {chain} lists {len(cells)} cells, its header says {entry['length']}")
    if entry["in"] != f"scan_in[{chain}]" or entry["out"] != f"scan_out[{chain}]":
        sys.exit(f"scan table: chain {chain} runs from {entry['in']} to {entry['out']}")

    # The lockup latch neither inverts nor takes a shift cycle, and each SDFH flop inverts.
    latches = [(index, cell) for index, cell in enumerate(cells) if cell.startswith("scan_lockup_")]
    flops = [cell for cell in cells if not cell.startswith("scan_lockup_")]
    lockup = "none"
    if latches:
        index, cell = latches[0]
        lockup = f"{cell} after flop {index}"
    polarity = "inverted" if len(flops) % 2 else "as input"
    rows.append((entry["in"], entry["out"], str(len(flops)), polarity, flops[0], flops[-1], lockup))

header = ("scan in", "scan out", "flops", "output", "first flop (after scan in)", "last flop (before scan out)", "lockup latch")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
with open(table, "w") as handle:
    handle.write(f"# Scan chains in shift order, from {chain_report}. Flops are counted without the lockup latch.\n")
    handle.write("# Output is the value at scan_out after a full shift, relative to the value shifted in.\n")
    handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    for row in rows:
        handle.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    handle.write(f"# {sum(int(row[2]) for row in rows)} flops in {chains} chains\n")
print(f"scan table: {chains} chains in {table}")
