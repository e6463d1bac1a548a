#!/usr/bin/env python3
"""Bad copies of the block's netlist, DEF and spare map, on which the spare check must fail."""
import re
import sys

kind, source, target, *rest = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# One input of a spare left floating, or put on another net
if kind in ("float", "connect"):
    if len(rest) != (3 if kind == "connect" else 2):
        sys.exit(f"{kind} takes an instance, a pin{' and a net' if kind == 'connect' else ''}")
    instance, pin = rest[:2]
    net = rest[2] if kind == "connect" else ""
    statement = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not statement:
        sys.exit(f"{instance} not found in {source}")
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", statement.group(0))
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

# A spare flop spliced into a chain right in front of a chain flop, in a DEF or a netlist
elif kind == "splice":
    spare, flop = rest
    if target.endswith(".def"):
        flop = flop.replace("[", "\\[").replace("]", "\\]")
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        nets = text[start:end]
        nets, removed = re.subn(rf"\( {re.escape(spare)} SI \) ?", "", nets, count=1)
        nets, moved = re.subn(rf"\( {re.escape(flop)} SI \)", f"( {spare} SI )", nets, count=1)
        if not removed or not moved:
            sys.exit(f"no SI connection of {spare} or {flop} in {source}")
        count = int(re.match(r"\nNETS (\d+) ;", nets).group(1))
        nets = re.sub(r"^\nNETS \d+ ;", f"\nNETS {count + 1} ;", nets)
        nets += f"\n    - spare_spliced ( {spare} QN ) ( {flop} SI ) + USE SIGNAL ;"
        text = text[:start] + nets + text[end:]
    else:
        def statement_of(instance):
            found = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
            if not found:
                sys.exit(f"{instance} not found in {source}")
            return found
        chain_flop = statement_of("\\" + flop + " ")
        chain_net = re.search(r"\.SI\(([^()]*)\)", chain_flop.group(0)).group(1)
        text = text[:chain_flop.start()] + chain_flop.group(0).replace(f".SI({chain_net})", ".SI(spare_spliced)") \
            + text[chain_flop.end():]
        spliced = statement_of(spare)
        body = re.sub(r"\.SI\([^()]*\)", f".SI({chain_net})", spliced.group(0))
        body = body.replace("(.", "(.QN(spare_spliced),\n    .", 1)
        text = text[:spliced.start()] + body + text[spliced.end():]
        text = re.sub(r"^(\s*wire\s)", r" wire spare_spliced;\n\1", text, count=1, flags=re.MULTILINE)

# A gate of a spare map given to another spare
elif kind == "remap":
    gate, spare = rest
    lines = text.splitlines(keepends=True)
    count = 0
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "gate" and len(fields) > 2 and fields[1] == gate:
            fields[2] = spare
            lines[number] = "\t".join(fields) + "\n"
            count += 1
    if count != 1:
        sys.exit(f"{count} gates named {gate} in {source}")
    text = "".join(lines)

else:
    sys.exit(f"unknown fault {kind}")

with open(target, "w") as stream:
    stream.write(text)
