#!/usr/bin/env python3
"""Outline and pins of an abstract against a reference abstract (LEF)."""
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"ABSTRACT FAIL: {path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(.*) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(v), 4) for v in found.group(1).split())))
        pins[name] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    return (macro.group(1), size and size.groups(), origin and origin.groups()), pins


if len(sys.argv) != 3:
    sys.exit("usage: compare_abstract.py REFERENCE.lef ABSTRACT.lef")
reference, abstract = (read_abstract(path) for path in sys.argv[1:])
faults = []
if reference[0] != abstract[0]:
    faults.append(f"outline {abstract[0]} differs from {reference[0]}")
for name in sorted(set(reference[1]) | set(abstract[1])):
    if name not in abstract[1]:
        faults.append(f"pin {name} is missing")
    elif name not in reference[1]:
        faults.append(f"pin {name} is new")
    elif reference[1][name] != abstract[1][name]:
        faults.append(f"pin {name} differs: {abstract[1][name]} against {reference[1][name]}")
for fault in faults[:20]:
    print(f"FAIL {fault}")
if faults:
    print(f"ABSTRACT FAIL: {len(faults)} differences in outline and pins")
    sys.exit(1)
print(f"ABSTRACT PASS: outline {abstract[0][1]} and {len(abstract[1])} pins equal the reference")
