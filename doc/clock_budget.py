#!/usr/bin/env python3
"""Core clock insertion budget, stage by stage, from the slow-corner Liberty.

Each stage is a cell driving a wire and its loads. The cell delay and output slew
come from the Liberty's rising-edge tables at the stage's input slew and load,
interpolated between table points. The wire's resistance and capacitance per
micron come from the kit's extraction rules at the flow's routing pitch, the same
figures that the flow's placement estimate uses, averaged over met3 and met4. Its
delay is the Elmore delay to the farthest load, and the slew at that load grows
by ln(9) times that delay, added in quadrature.

The geometry is the plan's: the clock pin, the hub, and each region's centre and
reach, taken from the placed layout of release 1.0 (the 5th to 95th percentile
box of each region's register clock pins, and the SRAM clock pins).

Usage: clock_budget.py LIBERTY RULES [--plan doc/plan.rst]
Without --plan it prints the table; with it, it rewrites the block between the
budget markers in the plan.
"""
import argparse
import math
import re
import sys

# clock layers: the rules' metal number (they count li1 as metal 1), width and routing pitch (um)
CLOCK_LAYERS = {"met3": (4, 0.30, 0.68), "met4": (5, 0.30, 0.92)}
# the port's driving cell in the constraints
PORT_DRIVER = "sky130_fd_sc_hd__clkbuf_8"
BUF = "sky130_fd_sc_hd__clkbuf_16"
BUF8 = "sky130_fd_sc_hd__clkbuf_8"
GATE = "sky130_fd_sc_hd__sdlclkp_4"
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
# SRAM clock pin capacitance (pF), from the macros' typical view, the only one there is
SRAM_CLOCK_PIN = 0.0217
START, END = ".. clock budget: begin", ".. clock budget: end"


def cell_block(text, cell):
    match = re.search(r'cell \("%s"\) \{' % re.escape(cell), text)
    if not match:
        raise SystemExit("cell %s not in the Liberty" % cell)
    return group_body(text, match.end())


def group_body(text, start):
    depth, index = 1, start
    while depth:
        if index >= len(text):
            raise SystemExit("unbalanced braces in the Liberty")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index - 1]


def groups(text, kind):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        yield match.group(1), group_body(text, match.end())


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


class Table:
    def __init__(self, body):
        self.slews = numbers(re.search(r'index_1\s*\("([^"]*)"\)', body).group(1))
        self.loads = numbers(re.search(r'index_2\s*\("([^"]*)"\)', body).group(1))
        rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
        self.values = [numbers(row) for row in re.findall(r'"([^"]*)"', rows)]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise SystemExit("unparsed Liberty table")

    @staticmethod
    def span(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, slew, load):
        i, u = self.span(self.slews, slew)
        j, v = self.span(self.loads, load)
        row = lambda k: self.values[k][j] + v * (self.values[k][j + 1] - self.values[k][j])
        return row(i) + u * (row(i + 1) - row(i))


class Cell:
    def __init__(self, text, name, input_pin, output_pin):
        body = cell_block(text, name)
        self.name = name.replace("sky130_fd_sc_hd__", "")
        pins = {}
        for pin, pin_body in groups(body, "pin"):
            pins.setdefault(pin, pin_body)  # the first, not a test cell's
        self.input_cap = numbers(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pins[input_pin]).group(1))[0]
        tables = {}
        for related, timing in self.timings(pins[output_pin]):
            if related == input_pin:
                for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    for _, table in groups(timing, kind):
                        tables.setdefault(kind, Table(table))
        if len(tables) != 4:
            raise SystemExit("no arc %s to %s in %s" % (input_pin, output_pin, name))
        # the rising edge, which every stage passes on: no stage inverts
        self.delay, self.slew = tables["cell_rise"], tables["rise_transition"]

    @staticmethod
    def timings(pin_body):
        for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_body):
            body = group_body(pin_body, match.end())
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            yield (related.group(1) if related else ""), body


def wire_values(rules_path):
    lines = open(rules_path).read().split("\n")
    values = []
    for layer, (level, width, pitch) in CLOCK_LAYERS.items():
        start = lines.index("Metal %d OVER 0" % level)
        rows = []
        for line in lines[start + 2:]:
            if line.startswith("END"):
                break
            rows.append([float(value) for value in line.split()])
        spacing = pitch - width
        previous = rows[0]
        for row in rows:
            if row[0] >= spacing:
                share = (spacing - previous[0]) / (row[0] - previous[0]) if row[0] > previous[0] else 0.0
                coupling = previous[1] + share * (row[1] - previous[1])
                ground = previous[2] + share * (row[2] - previous[2])
                values.append((row[3] * 1000.0, ground + 2.0 * coupling))  # ohm/um, pF/um
                break
            previous = row
        else:
            raise SystemExit("spacing beyond the rules for %s" % layer)
    return sum(v[0] for v in values) / len(values), sum(v[1] for v in values) / len(values)


class Stage:
    """A cell driving wire_um of wire in all, the farthest load far_um away, and its loads."""

    def __init__(self, role, cell, wire_um, far_um, loads, port=False):
        self.role, self.cell, self.wire_um, self.far_um, self.loads = role, cell, wire_um, far_um, loads
        self.port = port


def evaluate(stages, cells, wire, input_slew):
    ohm, pf = wire
    rows, slew, total = [], input_slew, 0.0
    for stage in stages:
        cell = cells[stage.cell]
        pins = sum(cells[name].input_cap * count if name in cells else cap_or_count(name, count)
                   for name, count in stage.loads)
        load = pins + pf * stage.wire_um
        delay = cell.delay(slew, load)
        if stage.port:
            # the timing tool counts only what the port's load adds to its driving cell
            delay -= cell.delay(slew, cell.delay.loads[0])
        out_slew = cell.slew(slew, load)
        # Elmore delay to the farthest load: its own path's wire and its pin, the rest of the
        # net's wire and pins taken as branching half way along that path
        far_pin = pins / max(1, sum(count for _, count in stage.loads))
        own = pf * stage.far_um
        elmore = ohm * stage.far_um * (own / 2.0 + far_pin) * 1e-3 \
            + ohm * stage.far_um / 2.0 * (load - own - far_pin) * 1e-3
        slew = math.sqrt(out_slew ** 2 + (math.log(9.0) * elmore) ** 2)
        total += delay + elmore
        rows.append((stage, load, delay + elmore, slew, total))
    return rows


def cap_or_count(name, count):
    if name == "sram":
        return SRAM_CLOCK_PIN * count
    raise SystemExit("unknown load %s" % name)


# plan geometry (um), from the placed layout of release 1.0
PIN_TO_HUB = 1304       # clock pin (1536, 0) to the hub (1812, 1028) on the midline
ROOT_WIRE = 100         # root gate to the seven regional gates beside it
DRIVER_WIRE = 1200      # a driver's wire to its group buffers
GROUP_LOADS = 8
GROUP_WIRE = 600        # a group buffer's wire to its loads, within 500 um of half-perimeter
LEAF_FLOPS = 16
LEAF_WIRE = 300         # a leaf buffer's wire to its registers
REGIONS = [
    # region, drivers at its regional gate, hub to its farthest group buffer
    ("canc_h", 6, 1200),
    ("canc_v", 6, 1100),
    ("cross_h", 7, 1000),
    ("cross_v", 7, 1000),
    ("tap", 7, 1200),
]
UNGATED_DRIVERS = 10
SRAM_REACH = 1200       # hub to the group buffer of the farthest SRAM clock pin


def trunk_stages():
    return [
        Stage("pin to root gate", PORT_DRIVER, 20, 20, [(BUF, 1)], port=True),
        Stage("pin to root gate", BUF, PIN_TO_HUB + 20, PIN_TO_HUB, [(GATE, 1), (BUF, 1)]),
    ]


def distribution(reach, last_loads):
    # the driver's own branch runs to the farthest group, and three more groups hang on it
    return [
        Stage("distribution", BUF, DRIVER_WIRE, reach, [(BUF, 4)]),
        Stage("distribution", BUF, GROUP_WIRE, 250, last_loads),
    ]


def region_stages(drivers, reach):
    return trunk_stages() + [
        Stage("root gate", GATE, ROOT_WIRE, 30, [(GATE, 7)]),
        Stage("regional gate", GATE, 15 * drivers, 15, [(BUF, drivers)]),
    ] + distribution(reach, [(GATE, GROUP_LOADS)]) + [
        Stage("fine gate", GATE, 20, 20, [(BUF, 1)]),
        Stage("leaf tree", BUF, LEAF_WIRE, 150, [(FLOP, LEAF_FLOPS)]),
    ]


def ungated_stages(reach):
    return trunk_stages() + [
        Stage("ungated buffer", BUF, 15 * UNGATED_DRIVERS, 15, [(BUF, UNGATED_DRIVERS)]),
    ] + distribution(reach, [(BUF, GROUP_LOADS)]) + [
        Stage("leaf tree", BUF, LEAF_WIRE, 150, [(FLOP, LEAF_FLOPS)]),
    ]


def sram_stages():
    return trunk_stages() + [
        Stage("root gate", GATE, ROOT_WIRE, 30, [(GATE, 7)]),
        Stage("regional gate", GATE, 15 * 7, 15, [(BUF, 7)]),
    ] + distribution(SRAM_REACH, [(BUF8, 1), (GATE, GROUP_LOADS - 1)]) + [
        Stage("leaf tree", BUF8, 20, 20, [("sram", 1)]),
    ]


SEGMENTS = ["pin to root gate", "root gate", "root gate to regional gate", "regional gate",
            "ungated buffer", "distribution", "fine gate", "leaf tree"]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(("   * - " + str(row[0])).rstrip())
        lines += [("     - " + str(item)).rstrip() for item in row[1:]]
    return lines


def budget_text(cases, cells, wire):
    results = {name: evaluate(stages, cells, wire, 0.0) for name, stages in cases}
    latest = max(results, key=lambda name: results[name][-1][4])
    lines = ["Stages of the latest sink (%s), slow corner:" % latest, ""]
    rows = []
    for stage, load, delay, slew, total in results[latest]:
        rows.append([stage.role, cells[stage.cell].name, "%.0f" % stage.wire_um, "%.3f" % load,
                     "%.3f" % delay, "%.3f" % total])
    lines += table(["segment", "cell", "wire (um)", "load (pF)", "delay (ns)", "arrival (ns)"], rows)
    lines += ["", "Insertion of the latest sink of each region by segment (ns), slow corner:", ""]
    rows = []
    for name, _ in cases:
        split = dict.fromkeys(SEGMENTS, 0.0)
        for stage, load, delay, slew, total in results[name]:
            split[stage.role] += delay
        rows.append([name] + ["%.3f" % split[segment] if split[segment] else "" for segment in SEGMENTS]
                    + ["%.3f" % results[name][-1][4]])
    lines += table(["region"] + SEGMENTS + ["total"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("rules")
    parser.add_argument("--plan")
    args = parser.parse_args()
    text = open(args.liberty).read()
    cells = {
        PORT_DRIVER: Cell(text, PORT_DRIVER, "A", "X"),
        BUF: Cell(text, BUF, "A", "X"),
        BUF8: Cell(text, BUF8, "A", "X"),
        GATE: Cell(text, GATE, "CLK", "GCLK"),
        FLOP: Cell(text, FLOP, "CLK", "Q"),
    }
    wire = wire_values(args.rules)
    cases = [(name, region_stages(drivers, reach)) for name, drivers, reach in REGIONS]
    cases += [("ungated branch", ungated_stages(1200)), ("SRAM clock pins", sram_stages())]
    lines = budget_text(cases, cells, wire)
    if not args.plan:
        print("\n".join(lines))
        return
    plan = open(args.plan).read()
    if plan.count(START) != 1 or plan.count(END) != 1:
        raise SystemExit("the plan has no single pair of budget markers")
    head, rest = plan.split(START)
    _, tail = rest.split(END)
    generator = [START, "   generated by doc/clock_budget.py from %s and %s" % (
        args.liberty.split("/")[-1], args.rules.split("/")[-1]), ""]
    open(args.plan, "w").write(head + "\n".join(generator + lines) + "\n\n" + END + tail)


if __name__ == "__main__":
    main()
