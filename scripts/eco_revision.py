#!/usr/bin/env python3
import argparse
import re
import sys

PAIR_NET = re.compile(r"^u_ahb\.g_revision\[(\d+)\]\.u_bit\.tie_(high|low)$")
TIE_PINS = {"L_HI", "L_LO"}


def fail(message):
    print(f"eco: {message}", file=sys.stderr)
    sys.exit(1)


def def_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def tcl_word(text):
    return "{" + text + "}"


# DEF SECTIONS
def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sections = {}
    position = 0
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1\n", text, re.M | re.S):
        sections[f"before {match.group(1)}"] = text[position:match.start()]
        sections[match.group(1)] = match.group(2)
        position = match.end()
    sections["tail"] = text[position:]
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    if sections["tail"].strip() != "END DESIGN":
        fail(f"{path} does not end with END DESIGN after its NETS section")
    return sections


def def_nets(section, path):
    nets = {}
    for entry in re.split(r"\n(?=    - )", section.rstrip("\n")):
        match = re.match(r"    - (\S+)", entry)
        if not match or not entry.rstrip().endswith(";"):
            fail(f"{path}: unparsed NETS entry starting '{entry[:80]}'")
        if match.group(1) in nets:
            fail(f"{path}: net {match.group(1)} is listed twice")
        nets[match.group(1)] = entry
    return nets


def entry_pins(entry):
    head = entry.split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


# NETLIST
def netlist_loads(path, wanted):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    loads = {name: [] for name in wanted}
    drivers = {name: 0 for name in wanted}
    for match in re.finditer(r"^\s*assign\s+(.*?);", text, re.M | re.S):
        for name in wanted:
            if re.search(r"\\" + re.escape(name) + r"\s", match.group(1) + " "):
                fail(f"{path}: {name} appears in an assign statement, which this script does not follow")
    cell = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in cell.finditer(text):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = instance[1:] if instance.startswith("\\") else instance
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body):
            net = net[1:] if net.startswith("\\") else net
            if net in loads:
                if pin in TIE_PINS:
                    drivers[net] += 1
                else:
                    loads[net].append((instance, pin))
    for name in wanted:
        if drivers[name] != 1:
            fail(f"{path}: {name} has {drivers[name]} tie drivers, not one")
    return loads


def bit_value(bit, loaded, where):
    if loaded["high"] and loaded["low"]:
        fail(f"revision bit {bit} reads both its tie_high and its tie_low in {where}")
    if not loaded["high"] and not loaded["low"]:
        fail(f"revision bit {bit} reads neither tie net in {where}")
    return 1 if loaded["high"] else 0


# MOVES
def moves(arguments):
    sections = read_def(arguments.start)
    nets = def_nets(sections["NETS"], arguments.start)
    pairs = {}
    for name, entry in nets.items():
        match = PAIR_NET.match(def_name(name))
        if match:
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not pairs:
        fail(f"{arguments.start} has no revision pair nets (u_ahb.g_revision[N].u_bit.tie_high and tie_low)")
    for bit, pair in pairs.items():
        if set(pair) != {"high", "low"}:
            fail(f"revision bit {bit} has only its tie_{''.join(pair)} net in {arguments.start}")
    if sorted(pairs) != list(range(len(pairs))):
        fail(f"revision bits in {arguments.start} are {sorted(pairs)}, not 0 to {len(pairs) - 1}")

    wanted = [def_name(pairs[bit][side]) for bit in pairs for side in ("high", "low")]
    synthesized = netlist_loads(arguments.netlist, wanted)

    lines = []
    rows = []
    database_value = 0
    netlist_value = 0
    for bit in sorted(pairs):
        database_loads = {}
        for side in ("high", "low"):
            pins = entry_pins(nets[pairs[bit][side]])
            database_loads[side] = [pin for pin in pins if pin[1] not in TIE_PINS]
        netlist_side = {side: synthesized[def_name(pairs[bit][side])] for side in ("high", "low")}
        old = bit_value(bit, database_loads, arguments.start)
        new = bit_value(bit, netlist_side, arguments.netlist)
        database_value |= old << bit
        netlist_value |= new << bit
        readers = [f"{def_name(instance)}/{pin}" for instance, pin in database_loads["high" if old else "low"]]
        expected = [f"{instance}/{pin}" for instance, pin in netlist_side["high" if new else "low"]]
        if old == new:
            action = "kept"
        else:
            source = pairs[bit]["high" if old else "low"]
            target = pairs[bit]["low" if old else "high"]
            for instance, pin in database_loads["high" if old else "low"]:
                lines.append(" ".join(tcl_word(word) for word in (instance, pin, source, target)))
            action = f"moved to tie_{'low' if old else 'high'}"
        rows.append((bit, old, new, action, ", ".join(readers)))
        if sorted(readers) != sorted(expected):
            print(f"note: bit {bit} is read by {', '.join(readers)} in the database and by {', '.join(expected)} in the netlist")

    width = len(pairs)
    digits = (width + 3) // 4
    print(f"revision in the database 0x{database_value:0{digits}X}, in the netlist 0x{netlist_value:0{digits}X}")
    print(f"{'bit':>3}  {'database':>8}  {'netlist':>7}  {'action':<18}  reader")
    for bit, old, new, action, readers in rows:
        print(f"{bit:>3}  {old:>8}  {new:>7}  {action:<18}  {readers}")
    if not lines:
        fail("no revision bit differs between the database and the netlist")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines)} reader pins to move, written to {arguments.out}")


# HELD NETS
def held(arguments):
    start = read_def(arguments.start)
    eco = read_def(arguments.eco)
    try:
        with open(arguments.touched) as source:
            touched = {line.strip().strip("{}") for line in source if line.strip()}
    except OSError as error:
        fail(f"cannot read {arguments.touched}: {error}")
    if not touched:
        fail(f"{arguments.touched} names no net")
    try:
        with open(arguments.added) as source:
            added = {line.strip().strip("{}") for line in source if line.strip()}
    except OSError as error:
        fail(f"cannot read {arguments.added}: {error}")

    errors = []
    for name in start:
        if name != "NETS" and start[name] != eco.get(name):
            errors.append(f"the {name} section differs")
    start_nets = def_nets(start["NETS"], arguments.start)
    eco_nets = def_nets(eco["NETS"], arguments.eco)
    new_nets = set(eco_nets) - set(start_nets)
    removed = sorted(set(start_nets) - set(eco_nets))
    if new_nets != added or removed:
        errors.append(f"nets added {sorted(new_nets)[:5]} against the ECO's {sorted(added)[:5]}, removed {removed[:5]}")
    for name in sorted(touched - set(start_nets) - added):
        errors.append(f"touched net {name} is not in {arguments.start}")
    changed = sorted(name for name in start_nets if name in eco_nets and start_nets[name] != eco_nets[name])
    moved = [name for name in changed if name not in touched]
    for name in moved[:20]:
        errors.append(f"held net {name} differs")
    if len(moved) > 20:
        errors.append(f"and {len(moved) - 20} more held nets differ")

    held_count = len([name for name in start_nets if name not in touched])
    print(f"held nets: {held_count - len(moved)} of {held_count} identical")
    print(f"touched nets: {len(touched)}, of which {len([name for name in changed if name in touched])} changed and {len(added)} new")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print("held nets and every other section are identical")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("moves", help="reader pins that move between the tie nets of each revision pair")
command.add_argument("--start", required=True, help="DEF of the start database")
command.add_argument("--netlist", required=True, help="netlist synthesized from the patched RTL")
command.add_argument("--out", required=True)
command.set_defaults(run=moves)
command = commands.add_parser("held", help="compare every net but the touched ones between two DEFs")
command.add_argument("--start", required=True)
command.add_argument("--eco", required=True)
command.add_argument("--touched", required=True, help="touched nets, one a line")
command.add_argument("--added", required=True, help="nets that the ECO created, one a line")
command.set_defaults(run=held)
arguments = parser.parse_args()
arguments.run(arguments)
