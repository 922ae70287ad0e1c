#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan input reconnected.

The 500th flop of chain 3 takes its scan input from the net that feeds the
499th, so the chain loses one flop and its polarity flips.
"""

import re
import sys

source, chain_report, target = sys.argv[1:4]

names = []
in_chain = False
for line in open(chain_report):
    if line.startswith("chain "):
        in_chain = line.startswith("chain 3 ")
    elif in_chain:
        names.append(line.strip())
previous, victim = names[498], names[499]

text = open(source).read()


def scan_input(name):
    # The report escapes brackets, the netlist escapes the whole name
    plain = name.replace("\\", "")
    written = plain if re.fullmatch(r"\w+", plain) else f"\\{plain} "
    start = re.search(rf"\s{re.escape(written)}\s*\(", text).start()
    end = text.index(");", start)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    return start + pin.start(1), start + pin.end(1), pin.group(1)


_, _, feed = scan_input(previous)
begin, finish, original = scan_input(victim)
text = text[:begin] + feed + text[finish:]
open(target, "w").write(text)
print(f"{victim}: SI {original.strip()} -> {feed.strip()}")
