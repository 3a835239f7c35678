#!/usr/bin/env python3
"""Folds the layout's copies of clock gates back into their originals.

The layout splits each fine gate, and the tap gate, into copies on the same clock and
enables (instances named ORIGINAL_cloneN). A copy must be the same cell as its original
with every input on the same signal: the same net, or nets that buffers and pairs of
inverters drive from the same net, as repairs leave them. The script fails on any copy that
is not. The folded
netlist, in which each copy's output net is joined to its original's output, is what the
equivalence run compares with the RTL.

Usage: gate_copies.py NETLIST OUTPUT
"""
import re
import sys

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
COPY = re.compile(r"^(\\?.+)_clone(\d+)( ?)$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal|clkdlybuf)\w*$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv_|clkinv_|clkinvlp_|bufinv_)\w*$")


def fail(text):
    print("gate copies: FAIL: %s" % text)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_copies.py NETLIST OUTPUT")
    text = open(sys.argv[1]).read()
    gates = {}
    stages = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if "dlclkp" in cell:
            gates[name] = (cell, pins, match)
        elif BUFFER.match(cell) and "X" in pins and "A" in pins:
            stages[pins["X"]] = (pins["A"], False)
        elif INVERTER.match(cell) and "Y" in pins and "A" in pins:
            stages[pins["Y"]] = (pins["A"], True)

    # each copy's output stands for its original's, so that copies below copies compare
    outputs = {}
    for name, (cell, pins, match) in gates.items():
        copy = COPY.match(name)
        original = copy and gates.get(copy.group(1) + copy.group(3))
        if original and "GCLK" in pins and "GCLK" in original[1]:
            outputs[pins["GCLK"]] = original[1]["GCLK"]

    def source(net):
        inverted = False
        for _ in range(200):
            if net not in stages:
                return outputs.get(net, net), inverted
            net, flip = stages[net]
            inverted ^= flip
        fail("buffer chain longer than 200 cells above %s" % net.strip())
    if not gates:
        fail("no clock gate in %s" % sys.argv[1])

    joins = {}
    removed = []
    for name, (cell, pins, match) in gates.items():
        copy = COPY.match(name)
        if not copy:
            continue
        original = copy.group(1) + copy.group(3)
        if original not in gates:
            fail("%s has no original %s" % (name.strip(), original.strip()))
        original_cell, original_pins, _ = gates[original]
        if cell != original_cell:
            fail("%s is %s, its original %s" % (name.strip(), cell, original_cell))
        if set(pins) != set(original_pins):
            fail("%s has pins %s, its original %s" % (name.strip(), sorted(pins), sorted(original_pins)))
        for pin, net in pins.items():
            if pin != "GCLK" and source(net) != source(original_pins[pin]):
                fail("%s has %s on %s, its original %s" % (name.strip(), net.strip(), pin,
                                                         original_pins[pin].strip()))
        joins[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(match.span())
    if not removed:
        fail("no gate copies in %s" % sys.argv[1])

    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def rejoin(match):
        pin, net = match.groups()
        return ".%s(%s)" % (pin, joins.get(net, net))

    text = PIN.sub(rejoin, text)
    declared = set(re.findall(r"^ wire (\\\S+ |\S+);\n", text, re.M))
    for net in joins:
        if net in declared:
            text = text.replace(" wire %s;\n" % net, "", 1)
    open(sys.argv[2], "w").write(text)
    print("gate copies: %d copies of %d clock gates folded into their originals" % (
        len(removed), len(gates) - len(removed)))


if __name__ == "__main__":
    main()
