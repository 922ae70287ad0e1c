#!/usr/bin/env python3
"""Writes a copy of a netlist with the six root clock gates held open.

Every branch is then clocked while idle, which the idle power check must see.
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"(\\u_(?:ingress|banks|estimator|eesm|control|report)_gate\.u_icg\s+\(\.ENA\()([^()]+)\)"
text, count = re.subn(pattern, r"\g<1>1'b1)", text)
if count != 6:
    sys.exit(f"found {count} root clock gates, expected 6")
open(target, "w").write(text)
print(f"{count} root clock gates held open")
