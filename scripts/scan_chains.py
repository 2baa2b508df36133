#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cells", required=True, help="the kit's cell models, for pin directions")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the synchronizer instances")
parser.add_argument("--clocks", nargs="+", default=["clk"] * 7 + ["hclk"], help="clock of each chain")
parser.add_argument("--table", required=True)
parser.add_argument("--plusargs", required=True)
args = parser.parse_args()

# CELL PIN DIRECTIONS
outputs = defaultdict(set)
module = None
for line in open(args.cells):
    match = re.match(r"\s*module\s+(\w+)", line)
    if match:
        module = match.group(1)
        continue
    match = re.match(r"\s*output\s+(.*);", line)
    if match and module:
        outputs[module].update(name.strip() for name in match.group(1).split(","))
outputs_of_macro = {"A_DOUT"}

# NETLIST
text = open(args.netlist).read()
text = re.sub(r"//.*", "", text)
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"

ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

def net_name(raw):
    raw = raw.strip()
    return raw[1:].strip() if raw.startswith("\\") else raw

aliases = {}
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    aliases[net_name(source)] = net_name(target)

cells = {}
loads = defaultdict(list)
drivers = {}
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
for cell_type, raw_name, body in instance_pattern.findall(text):
    name = net_name(raw_name)
    pins = {}
    for pin, raw_net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        if raw_net.strip() and not raw_net.strip().startswith("{"):
            pins[pin] = net_name(raw_net)
    cells[name] = (cell_type, pins)
    cell_outputs = outputs_of_macro if cell_type.startswith("RM_") else outputs[cell_type]
    for pin, net in pins.items():
        if pin in cell_outputs:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

if not cells:
    sys.exit("scan chains: no cells read from the netlist")

def is_buffer(cell_type):
    return re.match(r"sg13g2_(buf|dlygate)", cell_type) is not None

def is_inverter(cell_type):
    return re.match(r"sg13g2_inv_", cell_type) is not None

scan_flops = {name for name, (cell_type, pins) in cells.items() if "SCD" in pins and "CLK" in pins}

# CLOCK ROOTS
# A clock is followed back through buffers, inverters and clock gates to its port.
clock_cache = {}

def clock_root(net):
    if net in clock_cache:
        return clock_cache[net]
    path = net
    root = None
    for _ in range(64):
        if ports.get(net) == "input":
            root = net
            break
        if net not in drivers:
            root = f"undriven net {net}"
            break
        driver, _pin = drivers[net]
        cell_type, pins = cells[driver]
        if is_buffer(cell_type) or is_inverter(cell_type):
            net = pins["A"]
        elif cell_type.startswith("sg13g2_slgcp"):
            net = pins["CLK"]
        else:
            root = f"{cell_type} {driver}"
            break
    clock_cache[path] = root
    return root

# CHAIN TRACE
# From a net, buffers and inverters are followed forward to the scan inputs
# and scan output ports that it reaches, with the number of inversions.
def scan_targets(net, inversions=0, depth=0):
    targets = []
    net = aliases.get(net, net)
    if ports.get(net) == "output" and net.startswith("scan_out["):
        targets.append(("port", net, inversions))
    for load, pin in loads.get(net, []):
        cell_type, pins = cells[load]
        if pin == "SCD" and load in scan_flops:
            targets.append(("flop", load, inversions))
        elif depth < 16 and pin == "A" and (is_buffer(cell_type) or is_inverter(cell_type)):
            output = pins.get("X", pins.get("Y"))
            if output:
                step = 1 if is_inverter(cell_type) else 0
                targets += scan_targets(output, inversions + step, depth + 1)
    return targets

# FIRST SYNCHRONIZER STAGES
# Every mcr_sync instance of the RTL keeps its name in the flat netlist, and
# its first stage is the flip-flop named stage[0] under it.
sync_instances = []
for path in args.rtl:
    sync_instances += re.findall(r"\bmcr_sync\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", open(path).read(), re.S)
sync_first = []
for instance in sorted(set(sync_instances)):
    stage = re.compile(r"(^|\.)" + instance + r"\.stage\[0\]")
    found = sorted(name for name in scan_flops if stage.search(name))
    if not found:
        sys.exit(f"scan chains: no first stage of {instance} in the netlist")
    sync_first += found

problems = []
chains = []
in_chain = {}
for chain, expected_clock in enumerate(args.clocks):
    members = []
    inversions = 0
    net = f"scan_in[{chain}]"
    end = None
    while True:
        targets = scan_targets(net, inversions)
        if len(targets) != 1:
            where = members[-1] if members else net
            listed = ", ".join(f"{kind} {target}" for kind, target, _ in targets[:4]) or "nothing"
            problems.append(f"chain {chain}: {where} reaches {len(targets)} scan inputs or outputs ({listed})")
            break
        kind, target, inversions = targets[0]
        if kind == "port":
            end = target
            break
        if target in in_chain:
            problems.append(f"chain {chain}: {target} is already in chain {in_chain[target]}")
            break
        in_chain[target] = chain
        members.append(target)
        net = cells[target][1].get("Q")
        if net is None:
            problems.append(f"chain {chain}: {target} has no Q net")
            break
    if end is not None and end != f"scan_out[{chain}]":
        problems.append(f"chain {chain}: ends at {end}")
        end = None

    roots = sorted({clock_root(cells[member][1]["CLK"]) for member in members})
    if len(roots) > 1:
        problems.append(f"chain {chain}: mixes clocks {', '.join(roots)}")
    elif roots and roots[0] != expected_clock:
        problems.append(f"chain {chain}: on {roots[0]}, not {expected_clock}")
    if members and members[-1] in sync_first:
        problems.append(f"chain {chain}: ends on the first synchronizer stage {members[-1]}")
    chains.append({
        "chain": chain,
        "length": len(members) if end else -1,
        "clock": roots[0] if len(roots) == 1 else "mixed",
        "inversions": inversions % 2,
        "first": members[0] if members else "",
        "last": members[-1] if members else "",
    })

missing = sorted(scan_flops - set(in_chain))
if missing:
    problems.append(f"{len(missing)} scan flip-flops are in no chain, first {missing[0]}")
if not sync_first:
    problems.append("no mcr_sync instance found in the RTL, so the end check cannot run")

# REPORT
with open(args.table, "w") as table:
    table.write(f"{'chain':<6}{'clock':<7}{'length':>7}{'inverted':>10}  last flip-flop\n")
    for entry in chains:
        table.write(f"{entry['chain']:<6}{entry['clock']:<7}{entry['length']:>7}{entry['inversions']:>10}  {entry['last']}\n")
    table.write(f"scan flip-flops {len(scan_flops)}, in chains {len(in_chain)}\n")
    table.write(f"first synchronizer stages ({', '.join(sorted(set(sync_instances)))}, each NAME.stage[0]):\n")
    for name in sync_first:
        position = f"chain {in_chain[name]}" if name in in_chain else "no chain"
        table.write(f"  {name}  {position}, clock {clock_root(cells[name][1]['CLK'])}\n")
    for problem in problems:
        table.write(f"PROBLEM {problem}\n")
print(open(args.table).read(), end="")

with open(args.plusargs, "w") as plusargs:
    for entry in chains:
        plusargs.write(f"+length{entry['chain']}={entry['length']} +inverted{entry['chain']}={entry['inversions']}\n")

sys.exit(1 if problems else 0)
