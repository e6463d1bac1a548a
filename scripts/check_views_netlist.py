"""The delivered netlist read back: no physical-only cells, and the scan chain order of the views traced again
on it, from each scan_in to its scan_out."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--physical", action="append", default=[], help="prefix of a tap, fill or decap cell")
args = parser.parse_args()

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def plain(name):
    """A Verilog identifier without the escape that some names need."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Chain order as delivered
expected = collections.defaultdict(list)
ends = {}
with open(args.chains) as table:
    for number, line in enumerate(table, 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("# ") and len(fields) == 5 and fields[0][2:].isdigit():
            ends[int(fields[0][2:])] = (fields[1], fields[2], int(fields[3]), int(fields[4]))
        elif line.startswith("#") or fields[0] == "chain":
            continue
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit() and fields[3] in ("0", "1"):
            chain, position = int(fields[0]), int(fields[1])
            if position != len(expected[chain]):
                fail(f"table/{chain}", f"line {number}: position {position} out of order")
            expected[chain].append((fields[2], int(fields[3])))
        else:
            sys.exit(f"{args.chains}:{number}: unparsed line")
if not ends or set(ends) != set(expected):
    sys.exit(f"{args.chains}: chain lines {sorted(ends)} and flop rows {sorted(expected)} disagree")

# Netlist: cells and their pins, and the ports joined to inner nets
with open(args.netlist) as netlist:
    text = netlist.read()
cells = {}
loads = collections.defaultdict(list)
statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
for master, instance, body in statement.findall(text):
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: plain(net) for pin, net in connection.findall(body)}
    cells[plain(instance)] = (master, pins)
    for pin in ("A", "SI"):
        if pin in pins:
            loads[pins[pin]].append((plain(instance), pin))
for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE):
    loads[plain(net)].append((plain(port), "port"))
if not cells:
    sys.exit(f"{args.netlist}: no cells found")
scan_flops = {name for name, (master, pins) in cells.items() if master.startswith("SDFH")}
# Spare flops are scan cells too, but stay off the chains
spare_flops = {name for name in scan_flops if name.startswith("spare_")}
scan_flops -= spare_flops

# Taps, fill and decaps have no function and stay out of the netlist
if not args.physical:
    sys.exit("no physical-only cell prefixes given")
physical = sorted({master for master, pins in cells.values() if master.startswith(tuple(args.physical))})
if physical:
    fail("physical", f"physical-only cells in the netlist: {physical}")


def reached(net):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters, with their inversion."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inverted))
        for instance, pin in loads.get(current, []):
            if pin == "port":
                queue.append((instance, inverted))
                continue
            master, pins = cells[instance]
            if pin == "SI" and (instance in scan_flops or instance in spare_flops):
                found.append(("flop", instance, inverted))
            elif pin == "A" and re.match(r"(BUF|HB\d|INV|CKINV)", master) and "Y" in pins:
                queue.append((pins["Y"], inverted ^ ("INV" in master)))
    return found


# Trace of each chain
on_chains = set()
spares_on_chains = []
for chain in sorted(ends):
    scan_in, scan_out, flops, inversion = ends[chain]
    traced = []
    net = scan_in
    polarity = 0
    while True:
        found = reached(net)
        if len(found) != 1:
            fail(f"chain/{chain}", f"breaks after position {len(traced)}: {found[:4]}")
            break
        kind, name, inverted = found[0]
        if name in spare_flops:
            fail(f"chain/{chain}", f"holds the spare flop {name} at position {len(traced)}")
            spares_on_chains.append(name)
            break
        if kind == "port":
            if name != scan_out:
                fail(f"chain/{chain}", f"ends on {name}, the table gives {scan_out}")
            elif polarity ^ 1 ^ inverted != inversion or not traced:
                fail(f"chain/{chain}", f"{scan_out} shows inversion {polarity ^ 1 ^ inverted}, the table gives {inversion}")
            break
        # The scan flops have only an inverted output, so each stage adds one inversion
        polarity = inverted if not traced else polarity ^ 1 ^ inverted
        traced.append((name, polarity))
        if name in on_chains or len(traced) > len(scan_flops):
            fail(f"chain/{chain}", f"{name} is reached twice")
            break
        on_chains.add(name)
        net = cells[name][1].get("QN", "")
    if traced != expected[chain]:
        wrong = next((index for index, pair in enumerate(zip(traced, expected[chain])) if pair[0] != pair[1]), None)
        if wrong is None:
            fail(f"chain/{chain}", f"{len(traced)} flops in the netlist, {len(expected[chain])} in the table")
        else:
            fail(f"chain/{chain}", f"position {wrong}: netlist {traced[wrong]}, table {expected[chain][wrong]}")
    elif len(traced) != flops:
        fail(f"chain/{chain}", f"{len(traced)} flops, the chain line gives {flops}")
    print(f"chain {chain}: {len(traced)} flops from {scan_in} to {scan_out}")

missing = scan_flops - on_chains
if missing:
    fail("flops", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
print(f"{len(on_chains)} of {len(scan_flops)} scan flops on {len(ends)} chains")
if not spares_on_chains:
    print(f"{len(spare_flops)} spare flip-flops, on no chain")
if failures:
    print(f"check_views_netlist: {len(failures)} failures")
    sys.exit(1)
print("check_views_netlist: pass")
