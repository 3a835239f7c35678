#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK")
SPARE = re.compile(r"spare_(\d+)_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SKIPPED = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule"}


class CheckError(Exception):
    pass


def net_name(tokens, position):
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if tokens[position:position + 1] == ["["] and tokens[position + 2:position + 3] == ["]"]:
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = tokens.count("module")
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, a flat netlist has one")

    instances = {}
    aliases = {}
    statement = []
    for token in tokens:
        if token == ";" and not statement:
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if words[0] in SKIPPED:
            continue
        if words[0] == "assign":
            left, position = net_name(words, 1)
            if words[position] != "=":
                raise CheckError(f"unparsed assign: {' '.join(words[:12])}")
            right, position = net_name(words, position + 1)
            if position != len(words):
                raise CheckError(f"unparsed assign: {' '.join(words[:12])}")
            aliases[left] = right
            continue
        if len(words) < 4 or words[2] != "(":
            raise CheckError(f"unparsed statement: {' '.join(words[:12])}")
        master, name = words[0], words[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise CheckError(f"unparsed connection of {name}: {' '.join(words[position:position + 6])}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                position += 1
                continue
            if words[position] == "{" or re.match(r"\d", words[position]):
                depth = 0
                while words[position] != ")" or depth > 0:
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    position += 1
                position += 1
                continue
            pins[pin], position = net_name(words, position)
            if words[position] != ")":
                raise CheckError(f"unparsed connection of {name}.{pin}")
            position += 1
        instances[name] = (master, pins)
    return instances, aliases


def net_loads(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    return loads


def trace(instances, aliases, loads):
    ends = defaultdict(list)
    for port, net in aliases.items():
        ends[net].append(port)

    def onward(net, inverted):
        found = []
        for port in ends[net] + ([net] if net.startswith("scan_out[") else []):
            found.append(("port", port, inverted))
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin == "SCD":
                found.append(("flop", name, inverted))
            elif pin == "A" and set(pins) == {"A", "X"}:
                found.extend(onward(pins["X"], inverted))
            elif pin == "A" and set(pins) == {"A", "Y"} and "inv" in master:
                found.extend(onward(pins["Y"], not inverted))
        return found

    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = False
        flops = []
        while True:
            found = onward(net, inverted)
            if len(found) != 1:
                where = flops[-1] if flops else net
                raise CheckError(f"chain {chain} has {len(found)} successors after {where}: {[item[1] for item in found][:4]}")
            kind, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name}")
                break
            if name in flops:
                raise CheckError(f"chain {chain} loops at {name}")
            flops.append(name)
            master, pins = instances[name]
            if "Q" not in pins:
                raise CheckError(f"scan flop {name} has no Q net")
            net = pins["Q"]
        if not flops:
            raise CheckError(f"chain {chain} holds no flop")
        chains.append((flops, inverted))
    return chains


# Spare flops stay off the chains with every input on their own module's tie nets and their
# outputs open. One that is not counts as a fault, so that no register of the design can pass
# as a spare by its name alone.
def spare_faults(instances, aliases, loads, spares):
    ports = set(aliases.values())
    faults = []
    for name in spares:
        master, pins = instances[name]
        index = SPARE.match(name).group(1)
        ties = (f"spare_{index}_lo", f"spare_{index}_hi")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                if loads[net] or net in ports:
                    faults.append(f"{name}/{pin} drives {net}")
            elif net not in ties:
                faults.append(f"{name}/{pin} on {net}, not a tie net of spare_{index}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file for the shift testbench")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    loads = net_loads(instances)
    chains = trace(instances, aliases, loads)
    flops = [name for name, (master, pins) in instances.items() if "SCD" in pins and "GCLK" not in pins]
    spares = [name for name in flops if SPARE.match(name)]
    scan_flops = len(flops) - len(spares)
    stitched = sum(len(members) for members, inverted in chains)
    with open(args.plusargs, "w") as plusargs:
        for chain, (members, inverted) in enumerate(chains):
            print(f"chain {chain}: {len(members)} flops{', inverted' if inverted else ''}, {members[0]} to {members[-1]}")
            plusargs.write(f"+chain_length_{chain}={len(members)}\n+chain_invert_{chain}={int(inverted)}\n")

    # spare flops, counted apart
    modules = {SPARE.match(name).group(1) for name in spares}
    chained = [(chain, name) for chain, (members, inverted) in enumerate(chains) for name in members if SPARE.match(name)]
    wired = spare_faults(instances, aliases, loads, spares)
    print(f"{len(spares)} spare flops in {len(modules)} modules, left out of the count below")
    print(f"{stitched - len(chained)} of {scan_flops} scan flops on the chains")
    faults = 0
    if chained:
        print(f"FAULT: {len(chained)} spare flops on a chain: "
              + ", ".join(f"{name} (chain {chain})" for chain, name in chained[:5]))
        faults += 1
    if wired:
        print(f"FAULT: {len(wired)} spare flop pins off their tie nets or driving a load: {', '.join(wired[:5])}")
        faults += 1
    else:
        print("every spare flop input on its own module's tie net, every output open")
    if stitched - len(chained) != scan_flops:
        print(f"FAULT: {scan_flops - stitched + len(chained)} scan flops are on no chain")
        faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, IndexError) as error:
        print(f"FAULT: the scan chains could not be traced: {error}")
        sys.exit(2)
