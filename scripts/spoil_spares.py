#!/usr/bin/env python3
"""Bad copies of the block's netlist and DEF, on which the spare check must fail."""
import re
import sys

kind, source, target, *rest = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# One input of a spare left floating
if kind == "float":
    instance, pin = rest
    statement = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not statement:
        sys.exit(f"{instance} not found in {source}")
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}()", statement.group(0))
    if count != 1:
        sys.exit(f"{instance} has no connection on {pin}")
    text = text[:statement.start()] + body + text[statement.end():]

# Every cell whose name starts with a prefix moved by an offset in um
elif kind == "move":
    prefix, dx, dy = rest[0], float(rest[1]), float(rest[2])
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))

    def move(match):
        x = int(match.group(3)) + round(dx * dbu)
        y = int(match.group(4)) + round(dy * dbu)
        return f"{match.group(1)}{match.group(2)} ( {x} {y} )"

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = rf"(^\s*- {re.escape(prefix)}\S* .*?)(PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    components, count = re.subn(pattern, move, text[start:end], flags=re.MULTILINE)
    if not count:
        sys.exit(f"no placed component named {prefix}* in {source}")
    text = text[:start] + components + text[end:]

# One net's first routed point shifted by one database unit, as if the ECO had routed it again
elif kind == "reroute":
    net = rest[0]
    # Port nets keep their brackets in the DEF, other nets escape them
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statement = None
    for spelling in (net, net.replace("[", "\\[").replace("]", "\\]")):
        statement = statement or re.search(rf"^\s*- {re.escape(spelling)}\s.*?;", text[start:end],
                                           re.MULTILINE | re.DOTALL)
    if not statement:
        sys.exit(f"no net {net} in {source}")
    body, count = re.subn(r"(ROUTED \S+ \( )(-?\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}",
                          statement.group(0), count=1)
    if not count:
        sys.exit(f"net {net} has no routed wire in {source}")
    text = text[:start + statement.start()] + body + text[start + statement.end():]

else:
    sys.exit(f"unknown fault {kind}")

with open(target, "w") as stream:
    stream.write(text)
