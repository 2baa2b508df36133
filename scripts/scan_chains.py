#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

trace_parser = commands.add_parser("trace", help="trace the chains of a netlist and write the chain file")
trace_parser.add_argument("netlist")
trace_parser.add_argument("--cells", required=True, help="the kit's cell models, for pin directions")
trace_parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the synchronizer instances")
trace_parser.add_argument("--sdc", required=True, help="shift mode constraints, for the ports held constant")
trace_parser.add_argument("--clocks", nargs="+", default=["clk"] * 7 + ["hclk"], help="clock of each chain")
trace_parser.add_argument("--spares", required=True, help="spare cell list written at global placement")
trace_parser.add_argument("--table", required=True)
trace_parser.add_argument("--chains", required=True, help="chain file to write")

probes_parser = commands.add_parser("probes", help="turn a chain file into testbench probes")
probes_parser.add_argument("chains")
probes_parser.add_argument("--include", required=True)
probes_parser.add_argument("--plusargs", required=True)
args = parser.parse_args()

# Every scan flip-flop of the kit shifts from SCD to Q on the rising edge of
# CLK while SCE is high.
SCAN_CELLS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfbbp_1"}

HEADER_PATTERNS = {
    "design": re.compile(r"design (\S+)"),
    "scan_enable": re.compile(r"scan_enable (\S+) ([01])"),
    "test_mode": re.compile(r"test_mode (\S+) ([01])"),
    "chains": re.compile(r"chains (\d+)"),
}
CHAIN_PATTERN = re.compile(
    r"chain (\d+) scan_in (\S+) scan_out (\S+) clock (\S+) (rising|falling) length (\d+) inverted ([01])")
FLOP_PATTERN = re.compile(r"(\d+) ([01]) (\S+)")

# Spare cells are known by their prefix. Every input of a spare flip-flop is
# tied low, so it stays in reset and on no clock.
SPARE_PREFIX = "spare_"
SPARE_HEADER = ["instance", "master", "x_um", "y_um"]
SPARE_LINE = re.compile(r"(spare_\S+) (sg13g2_\w+) (-?\d+\.\d+) (-?\d+\.\d+)")
SPARE_TIED_PINS = ("SCE", "SCD", "D", "CLK", "RESET_B")
TIE_LOW = "sg13g2_tielo"


def net_name(raw):
    raw = raw.strip()
    return raw[1:].strip() if raw.startswith("\\") else raw


def read_spares(path):
    if not os.path.isfile(path):
        sys.exit(f"scan chains: no spare list at {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != SPARE_HEADER:
        sys.exit(f"scan chains: {path}: the first line is not the header {' '.join(SPARE_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        match = SPARE_LINE.fullmatch(" ".join(line.split()))
        if not match:
            sys.exit(f"scan chains: {path} line {number}: not a spare cell line: {line}")
        name, master = match.group(1), match.group(2)
        if name in spares:
            sys.exit(f"scan chains: {path} line {number}: {name} is listed twice")
        spares[name] = master
    return spares


def trace():
    spare_list = read_spares(args.spares)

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

    # SHIFT MODE CONSTANTS
    constants = {}
    sdc_text = re.sub(r"#.*", "", open(args.sdc).read())
    for value, names in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", sdc_text):
        for name in names.split():
            constants[name] = int(value)
    if not constants:
        sys.exit(f"scan chains: no set_case_analysis on a port in {args.sdc}")

    # NETLIST
    text = open(args.netlist).read()
    text = re.sub(r"//.*", "", text)
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    design = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if design is None:
        sys.exit("scan chains: no module in the netlist")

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

    flops = {name for name, (cell_type, pins) in cells.items() if "SCD" in pins and "CLK" in pins}
    problems = []
    for name in sorted(flops):
        if cells[name][0] not in SCAN_CELLS:
            problems.append(f"{name} is a {cells[name][0]}, not a known scan flip-flop")
    spare_flops = {name for name in flops if name.startswith(SPARE_PREFIX)}
    scan_flops = flops - spare_flops

    # SPARE CELLS
    spare_cells = {name for name in cells if name.startswith(SPARE_PREFIX)}
    listed_flops = {name for name, master in spare_list.items() if master in SCAN_CELLS}
    spares_file = os.path.basename(args.spares)
    if len(spare_flops) != len(listed_flops):
        problems.append(f"spare flip-flops: {len(spare_flops)} in the netlist, {len(listed_flops)} in {spares_file}")
    if len(spare_cells) != len(spare_list):
        problems.append(f"spare cells: {len(spare_cells)} in the netlist, {len(spare_list)} in {spares_file}")
    absent = sorted(set(spare_list) - spare_cells)
    if absent:
        problems.append(f"spare cells listed but not in the netlist: {len(absent)}, first {absent[0]}")
    unlisted = sorted(spare_cells - set(spare_list))
    if unlisted:
        problems.append(f"spare cells in the netlist but not listed: {len(unlisted)}, first {unlisted[0]}")
    for name in sorted(spare_cells & set(spare_list)):
        if cells[name][0] != spare_list[name]:
            problems.append(f"spare {name} is a {cells[name][0]}, {spares_file} lists a {spare_list[name]}")
    untied = []
    for name in sorted(spare_flops):
        for pin in SPARE_TIED_PINS:
            driver = drivers.get(cells[name][1].get(pin))
            if driver is None or cells[driver[0]][0] != TIE_LOW:
                untied.append(f"{name}/{pin}")
    if untied:
        problems.append(f"spare flip-flop pins not tied low: {len(untied)}, first {untied[0]}")

    # SOURCE PORTS
    # A clock is followed back through buffers, inverters and clock gates to
    # its port, a scan enable through buffers and inverters only. Each gives
    # the port and the number of inversions modulo 2.
    source_cache = {}

    def source_port(net, through_gates):
        key = (net, through_gates)
        if key in source_cache:
            return source_cache[key]
        inversions = 0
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
                inversions += 1 if is_inverter(cell_type) else 0
                net = pins["A"]
            elif through_gates and cell_type.startswith("sg13g2_slgcp"):
                net = pins["CLK"]
            else:
                root = f"{cell_type} {driver}"
                break
        if root is None:
            root = f"no port within 64 cells of {key[0]}"
        source_cache[key] = (root, inversions % 2)
        return source_cache[key]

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
            if pin == "SCD" and load in flops:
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

    # SCAN ENABLE
    enables = sorted({source_port(cells[name][1].get("SCE", ""), False) for name in scan_flops})
    scan_enable = None
    if len(enables) != 1:
        listed = ", ".join(f"{root} inverted {inverted}" for root, inverted in enables[:4])
        problems.append(f"the SCE pins come from {len(enables)} sources ({listed})")
    else:
        root, inverted = enables[0]
        scan_enable = (root, 1 - inverted)
        if ports.get(root) != "input":
            problems.append(f"SCE is driven from {root}, not from a port")
        elif constants.get(root) != scan_enable[1]:
            problems.append(f"SCE is active with {root} at {scan_enable[1]}, but the shift constraints set {constants.get(root)}")
    test_modes = sorted((port, value) for port, value in constants.items() if scan_enable is None or port != scan_enable[0])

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
                where = members[-1][0] if members else net
                listed = ", ".join(f"{kind} {target}" for kind, target, _ in targets[:4]) or "nothing"
                problems.append(f"chain {chain}: {where} reaches {len(targets)} scan inputs or outputs ({listed})")
                break
            kind, target, inversions = targets[0]
            if kind == "port":
                end = target
                break
            if target in spare_flops:
                problems.append(f"chain {chain}: spare flip-flop {target} is in the chain")
                break
            if target in in_chain:
                problems.append(f"chain {chain}: {target} is already in chain {in_chain[target]}")
                break
            in_chain[target] = chain
            members.append((target, inversions % 2))
            net = cells[target][1].get("Q")
            if net is None:
                problems.append(f"chain {chain}: {target} has no Q net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
            end = None

        roots = sorted({source_port(cells[member][1]["CLK"], True) for member, _ in members})
        if len(roots) > 1:
            problems.append(f"chain {chain}: mixes clocks {', '.join(f'{root} inverted {inverted}' for root, inverted in roots)}")
        elif roots and roots[0][0] != expected_clock:
            problems.append(f"chain {chain}: on {roots[0][0]}, not {expected_clock}")
        if members and members[-1][0] in sync_first:
            problems.append(f"chain {chain}: ends on the first synchronizer stage {members[-1][0]}")
        clock, edge = (roots[0][0], "falling" if roots[0][1] else "rising") if len(roots) == 1 else ("mixed", "mixed")
        chains.append({
            "chain": chain,
            "length": len(members) if end else -1,
            "clock": clock,
            "edge": edge,
            "inversions": inversions % 2,
            "members": members,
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
            last = entry["members"][-1][0] if entry["members"] else ""
            table.write(f"{entry['chain']:<6}{entry['clock']:<7}{entry['length']:>7}{entry['inversions']:>10}  {last}\n")
        table.write(f"scan flip-flops {len(scan_flops)}, in chains {len(in_chain)}\n")
        table.write(f"spare flip-flops {len(spare_flops)} ({len(listed_flops)} listed), spare cells {len(spare_cells)}"
                    f" ({len(spare_list)} listed), spare flip-flop pins not tied low {len(untied)}\n")
        if scan_enable:
            table.write(f"scan enable {scan_enable[0]} active at {scan_enable[1]}\n")
        table.write(f"first synchronizer stages ({', '.join(sorted(set(sync_instances)))}, each NAME.stage[0]):\n")
        for name in sync_first:
            position = f"chain {in_chain[name]}" if name in in_chain else "no chain"
            table.write(f"  {name}  {position}, clock {source_port(cells[name][1]['CLK'], True)[0]}\n")
        for problem in problems:
            table.write(f"PROBLEM {problem}\n")
    print(open(args.table).read(), end="")

    # CHAIN FILE
    # A file that would describe a broken chain is not written at all.
    if os.path.exists(args.chains):
        os.remove(args.chains)
    if problems:
        sys.exit(1)
    with open(args.chains, "w") as out:
        out.write(f"# Scan chains written by scripts/scan_chains.py from {os.path.basename(args.netlist)}"
                  f" and {os.path.basename(args.sdc)}\n")
        out.write("# Each flip-flop shifts from SCD to Q. A flip-flop line gives its position from scan-in,\n")
        out.write("# the inversions modulo 2 between scan-in and its SCD pin, and its instance name in the netlist.\n")
        out.write(f"design {design.group(1)}\n")
        out.write(f"scan_enable {scan_enable[0]} {scan_enable[1]}\n")
        for port, value in test_modes:
            out.write(f"test_mode {port} {value}\n")
        out.write(f"chains {len(chains)}\n")
        for entry in chains:
            out.write(f"\nchain {entry['chain']} scan_in scan_in[{entry['chain']}] scan_out scan_out[{entry['chain']}]"
                      f" clock {entry['clock']} {entry['edge']} length {entry['length']} inverted {entry['inversions']}\n")
            for position, (name, inverted) in enumerate(entry["members"], 1):
                out.write(f"  {position} {inverted} {name}\n")
            out.write("end\n")


def read_chains(path):
    header = defaultdict(list)
    chains = []
    chain = None
    names = {}
    for number, line in enumerate(open(path), 1):
        text = " ".join(line.split())

        def bad(reason):
            sys.exit(f"scan chains: {path} line {number}: {reason}: {text}")

        if not text or text.startswith("#"):
            continue
        if chain is not None:
            if text == "end":
                if len(chain["members"]) != chain["length"]:
                    bad(f"chain {chain['chain']} lists {len(chain['members'])} flip-flops, not its length {chain['length']}")
                chain = None
                continue
            match = FLOP_PATTERN.fullmatch(text)
            if not match:
                bad("not a flip-flop line")
            position, inverted, name = int(match.group(1)), int(match.group(2)), match.group(3)
            if position != len(chain["members"]) + 1:
                bad(f"position {position} follows {len(chain['members'])}")
            if re.search(r'["\\]', name):
                bad("instance name with a quote or backslash")
            if name in names:
                bad(f"{name} is already listed in chain {names[name]}")
            names[name] = chain["chain"]
            chain["members"].append((name, inverted))
            continue
        match = CHAIN_PATTERN.fullmatch(text)
        if match:
            chain = {
                "chain": int(match.group(1)),
                "scan_in": match.group(2),
                "scan_out": match.group(3),
                "clock": match.group(4),
                "edge": match.group(5),
                "length": int(match.group(6)),
                "inversions": int(match.group(7)),
                "members": [],
            }
            if chain["chain"] != len(chains):
                bad(f"chain {chain['chain']} follows {len(chains)} chains")
            chains.append(chain)
            continue
        for key, pattern in HEADER_PATTERNS.items():
            match = pattern.fullmatch(text)
            if match:
                header[key].append(match.groups())
                break
        else:
            bad("unknown line")
    if chain is not None:
        sys.exit(f"scan chains: {path}: chain {chain['chain']} has no end line")
    for key in ("design", "scan_enable", "chains"):
        if len(header[key]) != 1:
            sys.exit(f"scan chains: {path}: {len(header[key])} {key} lines, expected 1")
    if int(header["chains"][0][0]) != len(chains):
        sys.exit(f"scan chains: {path}: {len(chains)} chains listed, {header['chains'][0][0]} declared")
    return header, chains


def probes():
    header, chains = read_chains(args.chains)
    clock_numbers = {"clk": 0, "hclk": 1}

    # TESTBENCH PORT MAP
    # The testbench shifts chain N from scan_in[N] to scan_out[N] on the
    # rising edges of clk or hclk, with SCE held by scan_en at 1.
    if header["scan_enable"][0] != ("scan_en", "1"):
        sys.exit(f"scan chains: {args.chains}: scan enable {' '.join(header['scan_enable'][0])}, the testbench drives scan_en at 1")
    if sorted(header["test_mode"]) != [("scan_mode", "1")]:
        sys.exit(f"scan chains: {args.chains}: test modes {header['test_mode']}, the testbench drives scan_mode at 1")
    for chain in chains:
        number = chain["chain"]
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            sys.exit(f"scan chains: {args.chains}: chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["clock"] not in clock_numbers or chain["edge"] != "rising":
            sys.exit(f"scan chains: {args.chains}: chain {number} on the {chain['edge']} edge of {chain['clock']}")

    with open(args.plusargs, "w") as plusargs:
        for chain in chains:
            number = chain["chain"]
            plusargs.write(f"+length{number}={chain['length']} +inverted{number}={chain['inversions']}"
                           f" +clock{number}={clock_numbers[chain['clock']]}\n")

    with open(args.include, "w") as include:
        include.write(f"// Written by scripts/scan_chains.py probes from {os.path.basename(args.chains)}\n")
        include.write("task automatic check_positions;\n")
        for chain in chains:
            for position, (name, inverted) in enumerate(chain["members"], 1):
                include.write(f"  check_flop({chain['chain']}, {position}, 1'b{inverted}, dut.\\{name} .Q, \"{name}\");\n")
        include.write("endtask\n")


if args.command == "trace":
    trace()
else:
    probes()
