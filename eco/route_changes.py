import argparse
import re
import sys

VIA_LAYERS = {
    "L1M1": ("li1", "mcon", "met1"),
    "M1M2": ("met1", "via", "met2"),
    "M2M3": ("met2", "via2", "met3"),
    "M3M4": ("met3", "via3", "met4"),
    "M4M5": ("met4", "via4", "met5"),
}


def read_sections(path):
    sections = {}
    section = None
    name = None
    parts = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", line)
                if match:
                    section = match.group(1)
                    sections[section] = {}
                continue
            if line.startswith("END " + section):
                section = None
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = []
            parts.append(text)
            if text.endswith(";"):
                sections[section][name] = " ".join(parts)
    for wanted in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if wanted not in sections:
            sys.exit(f"route changes: no {wanted} section in {path}")
    return sections


# layers and wire length of a net's routing, from its ROUTED and NEW statements
def routing(entry):
    layers = set()
    length = 0
    for statement in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        layers.add(layer)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        for via in re.findall(r"\b(L1M1|M1M2|M2M3|M3M4|M4M5)_\w+", statement):
            layers.update(VIA_LAYERS[via])
    return layers, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--dbu", type=float, default=1000.0)
    options = parser.parse_args()
    start = read_sections(options.start)
    final = read_sections(options.final)

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = start[section], final[section]
        changed = [name for name in before if name in after and before[name] != after[name]]
        print(f"{section.lower()}: {len(before)} before, {len(after)} after, "
              f"{len(set(after) - set(before))} added, {len(set(before) - set(after))} removed, {len(changed)} changed")

    before, after = start["NETS"], final["NETS"]
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    added = sorted(set(after) - set(before))
    print(f"nets: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    all_layers = set()
    for kind, names in (("added", added), ("changed", changed)):
        for name in names:
            layers, length = routing(after[name])
            old_layers, old_length = routing(before[name]) if name in before else (set(), 0)
            all_layers |= layers | old_layers
            print(f"{kind:8s} {name:40s} {length / options.dbu:9.1f} um (was {old_length / options.dbu:9.1f})  "
                  f"{' '.join(sorted(layers | old_layers))}")
    for name in removed:
        print(f"removed  {name}")
    print(f"layers of the changed nets: {' '.join(sorted(all_layers))}")


main()
