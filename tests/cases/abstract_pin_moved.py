#!/usr/bin/env python3
"""Copy of an abstract with the first RECT of pin ahb_addr[0] moved by one track (a spoiled input)."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("PIN ahb_addr[0]\n")
rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
found = rect.search(text, start)
x0, y0, x1, y1 = (float(v) for v in found.groups())
moved = f"RECT  {x0 + 0.144:.3f} {y0} {x1 + 0.144:.3f} {y1} ;"
open(target, "w").write(text[:found.start()] + moved + text[found.end():])
