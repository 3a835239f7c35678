#!/usr/bin/env python3
import argparse
import re
import sys


SPARE = re.compile(r"spare_\d+_\w+$")


class CheckError(Exception):
    pass


def read_lef(path, masters, sites):
    name = None
    kind = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "CLASS" and kind == "MACRO":
                masters.setdefault(name, {})["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
                table = masters if kind == "MACRO" else sites
                table.setdefault(name, {})["size"] = (width, height)


def def_sections(path):
    with open(path) as def_file:
        text = def_file.read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise CheckError(f"{path} ends before END DESIGN")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    rows = re.findall(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW statements")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = text[start.end():end]
    return int(units.group(1)), [int(value) for value in die.groups()], rows, int(start.group(1)), components


def main():
    parser = argparse.ArgumentParser(description="core utilization of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-pct", type=float)
    args = parser.parse_args()

    masters = {}
    sites = {}
    for path in args.lef:
        read_lef(path, masters, sites)
    dbu, die, rows, declared, components = def_sections(args.def_file)

    # core outline from the rows
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for name, site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"row {name}: unknown site {site}")
        site_width, site_height = sites[site]["size"]
        x, y = int(x) / dbu, int(y) / dbu
        width = site_width + (int(count_x) - 1) * int(step_x) / dbu
        height = site_height + (int(count_y) - 1) * int(step_y) / dbu
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high, y_high = max(x_high, x + width), max(y_high, y + height)
    core_area = (x_high - x_low) * (y_high - y_low)

    # placed cells by kind, of which fill and decap do not count
    counted = {"cells": True, "spares": True, "taps": True, "macros": True, "fill": False, "decap": False}
    area = dict.fromkeys(counted, 0.0)
    count = dict.fromkeys(counted, 0)
    found = 0
    for entry in components.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component: {entry.strip()[:80]}")
        found += 1
        master = words[2]
        if master not in masters or "size" not in masters[master]:
            raise CheckError(f"no LEF size for {master} ({words[1]})")
        if not re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)", entry):
            raise CheckError(f"{words[1]} is not placed")
        width, height = masters[master]["size"]
        lef_class = masters[master].get("class", "")
        if lef_class.startswith("BLOCK"):
            kind = "macros"
        elif lef_class == "CORE WELLTAP":
            kind = "taps"
        elif "decap" in master:
            kind = "decap"
        elif lef_class == "CORE SPACER":
            kind = "fill"
        elif SPARE.match(words[1]):
            kind = "spares"
        else:
            kind = "cells"
        area[kind] += width * height
        count[kind] += 1
    if found != declared:
        raise CheckError(f"COMPONENTS declares {declared} entries, {found} read")

    used = sum(area[kind] for kind in area if counted[kind])
    utilization = 100.0 * used / core_area
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    print(f"core {x_high - x_low:.2f} x {y_high - y_low:.2f} um = {core_area:.0f} um2, die {die_area:.0f} um2")
    print(f"{'kind':<16} {'count':>8} {'area um2':>12}   counted")
    for kind in area:
        print(f"{kind:<16} {count[kind]:>8} {area[kind]:>12.0f}   {'yes' if counted[kind] else 'no'}")
    print(f"spare cells: {count['spares']}, {area['spares']:.0f} um2, {100.0 * area['spares'] / core_area:.2f}% of the core, "
          f"{100.0 * (used - area['spares']) / core_area:.2f}% without them")
    print(f"utilization: {utilization:.2f}% of the core (cells, spares, taps and macros, without fill and decap)")
    if args.max_pct is not None and utilization > args.max_pct:
        print(f"FAULT: utilization {utilization:.2f}% above {args.max_pct:.2f}%")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT: the utilization check could not run: {error}")
        sys.exit(2)
