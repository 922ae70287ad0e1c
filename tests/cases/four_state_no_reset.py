#!/usr/bin/env python3
"""Writes a copy of a netlist in which one port flag's flop has lost its reset.

The flop that drives the port through an inverter, and any output buffers,
takes the port itself as its data input, so it holds its power-up value. With the report port not ready and
nothing to report, that is what the flop does once its reset is gone.
"""

import re
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "rpt_valid"
text = open(source).read()

# The port may sit behind the output buffers that the floorplan adds.
net = port
for _ in range(4):
    buffer = re.search(rf"BUFx\w+ \S+ \(\.A\(([^()]+)\),\s*\.Y\({re.escape(net)}\)\);", text)
    if not buffer:
        break
    net = buffer.group(1).strip()
inverter = re.search(rf"INVx\w+ \S+ \(\.A\(([^()]+)\),\s*\.Y\({re.escape(net)}\)\);", text)
if not inverter:
    sys.exit(f"no inverter drives {port}")
state = inverter.group(1).strip()
flop = re.search(rf"SDFH\w+ (\S+) +\(\.CLK\([^()]+\),\s*\.QN\({re.escape(state)}\),\s*\.D\(([^()]+)\)", text)
if not flop:
    sys.exit(f"no scan flop drives {state}")
text = text[:flop.start(2)] + port + text[flop.end(2):]
open(target, "w").write(text)
print(f"{flop.group(1)}: D {flop.group(2)} -> {port}")
