"""Registers whose next-state cone differs between two synthesized netlists, by the registers and ports that
each cone reads, and the registers that only one netlist has."""

import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUTS = {"Q", "QN", "Y", "CON", "SN", "H", "L", "GCLK"}
MACRO_OUTPUTS = {"rd_out", "code", "alarm"}


def parse(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def supports(cells):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in MACRO_OUTPUTS:
                for bit in net.strip("{} ").split(","):
                    driver[bit.strip()] = name
    def leaves(net):
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            name = driver.get(current)
            if name is None:
                found.add(current)
                continue
            cell, pins = cells[name]
            if SEQUENTIAL.match(cell) or not re.match(r"^[A-Z]", cell):
                found.add(name)
                continue
            if name in visited:
                continue
            visited.add(name)
            stack.extend(input_net for pin, input_net in pins.items() if pin not in OUTPUTS)
        return found

    cones = {}
    for name, (cell, pins) in cells.items():
        if SEQUENTIAL.match(cell) and "D" in pins:
            cones[name] = frozenset(leaves(pins["D"]))
    return cones


if len(sys.argv) != 3:
    sys.exit("usage: eco_cones.py OLD_NETLIST NEW_NETLIST")
old, new = (supports(parse(path)) for path in sys.argv[1:])
if not old or not new:
    sys.exit("eco_cones: no register found in a netlist")
for name in sorted(set(new) - set(old)):
    print(f"added {name}: reads {' '.join(sorted(new[name]))}")
for name in sorted(set(old) - set(new)):
    print(f"removed {name}")
changed = [name for name in sorted(set(old) & set(new)) if old[name] != new[name]]
for name in changed:
    print(f"changed {name}: now reads {' '.join(sorted(new[name] - old[name]))}; no longer {' '.join(sorted(old[name] - new[name]))}")
print(f"eco_cones: {len(set(new) - set(old))} added, {len(set(old) - set(new))} removed, {len(changed)} changed "
      f"of {len(old)} registers")
