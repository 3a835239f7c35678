#!/usr/bin/env python3
import argparse
import bisect
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

CHECK_EXIT = {
    1: "not equivalent",
    2: "no answer",
    3: "candidate refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}


LIB_CELL = re.compile(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIB_PIN = re.compile(r'\s*(pg_)?pin\s*\(\s*"?([\w$]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'\s*direction\s*:\s*"?(\w+)"?\s*;')
LIB_STORE = re.compile(r'\s*(ff|latch)\s*\(')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def fail(text):
    print(f"equiv: FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                files.append(os.path.realpath(line))
    return files


def remove_ports(text, ports):
    # the port leaves the header and its declaration becomes a wire, so the
    # cells that drive it keep a net to drive
    module = re.search(r"^\s*module\b", text, flags=re.M)
    head_end = text.find(");", module.start()) if module else -1
    if head_end < 0:
        fail("no module header in the netlist")
    head_end += 2
    head, body = text[:head_end], text[head_end:]
    for port in ports:
        pattern = rf"\b{re.escape(port)}\s*,\s*|,\s*\b{re.escape(port)}(?=\s*\))"
        head, count = re.subn(pattern, "", head, count=1)
        if count != 1:
            fail(f"port {port} not found in the netlist header")
        declaration = rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)"
        body, count = re.subn(declaration, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return head + body


# pin directions and storage of the named cells, from Liberty
def cell_views(paths, cells):
    directions = {}
    stores = set()
    for path in paths:
        cell = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in cells else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = None if match.group(1) else match.group(2)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and pin and (cell, pin) not in directions:
                    directions[(cell, pin)] = match.group(1)
                elif LIB_STORE.match(line):
                    stores.add(cell)
    return directions, stores


# Spare cells (PREFIX<index>_<role>) must load only their own module's tie nets
# (PREFIX<index>_lo and _hi), which their tie cell alone drives, and drive nothing.
def spare_cells(text, prefix, libraries):
    pattern = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({re.escape(prefix)}(\d+)_\w+)\s*\((.*?)\);",
                         re.M | re.S)
    cells = []
    faults = []
    for match in pattern.finditer(text):
        master, name, index, body = match.groups()
        pins = dict(re.findall(r"\.([\w$]+)\(\s*([^()\s]*)\s*\)", body))
        if "{" in body or len(pins) != body.count("."):
            faults.append(f"{name}: unparsed connections")
        cells.append((name, master, index, pins, match.span()))
    if not cells:
        return cells, 0, faults
    directions, stores = cell_views(libraries, {cell[1] for cell in cells})

    # pins by direction
    ties = {}
    outputs = {}
    drivers = {}
    for name, master, index, pins, span in cells:
        own = {f"{prefix}{index}_lo", f"{prefix}{index}_hi"}
        for net in own:
            ties[net] = index
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                faults.append(f"{name}/{pin}: no direction for {master} in the libraries")
            elif not net:
                continue
            elif direction == "output" and net in own:
                drivers.setdefault(net, []).append(name)
            elif direction == "output":
                outputs[net] = index
            elif net not in own:
                faults.append(f"{name}/{pin} on {net}, not a tie net of {prefix}{index}")
    for net in sorted(ties):
        if len(drivers.get(net, [])) != 1:
            faults.append(f"{net} driven by {len(drivers.get(net, []))} tie cells of its module")

    # every other use of these nets lies in a cell of the same module or in a declaration
    watched = {**ties, **outputs}
    spans = sorted((span, index) for name, master, index, pins, span in cells)
    starts = [span[0] for span, index in spans]
    for token in TOKEN.finditer(text):
        net = token.group(0).lstrip("\\")
        if net not in watched:
            continue
        position = token.start()
        line_start = text.rfind("\n", 0, position) + 1
        if re.match(r"\s*wire\b", text[line_start:position]):
            continue
        slot = bisect.bisect_right(starts, position) - 1
        if slot >= 0 and spans[slot][0][1] > position and spans[slot][1] == watched[net]:
            continue
        context = text[line_start:text.find("\n", position)].strip()
        faults.append(f"{net} used outside spare module {prefix}{watched[net]}: {context[:80]}")
    flops = sum(1 for cell in cells if cell[1] in stores)
    return cells, flops, faults


def run_logged(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{command[0]} ran past {timeout} s")


def tail(path, count=20):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--const", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--spare-prefix", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--reference-tool", default="gatesyn")
    parser.add_argument("--check-tool", default="eqcheck")
    args = parser.parse_args()

    # inputs
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        fail(f"no clocks in {args.design}")
    sources = read_list(args.files)
    if not sources:
        fail(f"no sources in {args.files}")
    libraries = [os.path.realpath(path) for path in args.lib]
    for path in sources + libraries + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = int(value)

    # spare cells, which stay in the netlist when idle
    with open(args.netlist) as handle:
        text = handle.read()
    spares, spare_flops, faults = spare_cells(text, args.spare_prefix, libraries) if args.spare_prefix else ([], 0, [])
    if faults:
        fail(f"{len(faults)} faults on spare cells: " + "; ".join(faults[:5]))
    modules = len({cell[2] for cell in spares})
    if args.spare_prefix and spares:
        spare_lines = [f"{len(spares)} spare cells in {modules} modules, {spare_flops} of them flops, each loading "
                       f"only its module's tie nets and driving nothing",
                       "spare cells left in the netlist, where their flops are registers that the RTL lacks"]
    elif args.spare_prefix:
        spare_lines = [f"no spare cells ({args.spare_prefix}*) in the netlist"]
    else:
        spare_lines = ["spare cells not looked for"]

    # the checker refuses paths through links and inputs beside its job
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "check.log", "check.out", "reference.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # reference from the sources
    started = time.monotonic()
    command = [args.reference_tool, "ref", "--top", top, "--threads", str(args.threads),
               "--findings", os.path.join(inputs, "findings.txt"),
               "-o", os.path.join(inputs, "ref.v")]
    for path in libraries:
        command += ["--lib", path]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += sources
    try:
        status = run_logged(command, os.path.join(work, "reference.log"), timeout=600)
    except FileNotFoundError:
        fail(f"{args.reference_tool} not found")
    if status != 0:
        print(tail(os.path.join(work, "reference.log")), file=sys.stderr)
        fail(f"reference not written (exit {status})")
    with open(os.path.join(inputs, "findings.txt")) as handle:
        stops = [line for line in handle if line.startswith("stop")]
    if stops:
        fail("reference stopped: " + "".join(stops))

    # candidate without the removed ports
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(remove_ports(text, args.remove_port))

    # job
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    boxes = os.path.join(inputs, "ref.v.boxes")
    golden = ["in/ref.v", "in/ref.v.boxes"] if os.path.isfile(boxes) else ["in/ref.v"]
    candidate = ["in/net.v", "in/ref.v.boxes"] if os.path.isfile(boxes) else ["in/net.v"]
    job = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(clocks)}]",
    ]
    # several clocks need the pulse guards off, which leaves glitches and crossings unchecked
    if len(clocks) > 1:
        job.append("control_rule: off")
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: check.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # proof
    out_path = os.path.join(work, "check.out")
    try:
        status = run_logged([args.check_tool, "--config", "job.yaml"], out_path, cwd=work,
                            timeout=args.budget + 600)
    except FileNotFoundError:
        fail(f"{args.check_tool} not found")
    elapsed = time.monotonic() - started

    verdict = ""
    with open(out_path, errors="replace") as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"equiv: {os.path.relpath(args.netlist)} against the RTL of {top}")
    print(f"equiv: clocks {' '.join(clocks)}, held {' '.join(args.const) or 'none'}, "
          f"removed {' '.join(args.remove_port) or 'none'}")
    for line in spare_lines:
        print(f"equiv: {line}")
    print(f"equiv: {verdict or 'no verdict'}")
    print(f"equiv: {elapsed:.0f} s, exit {status}, folder {work}")
    if status != 0:
        print(tail(out_path), file=sys.stderr)
        fail(f"{CHECK_EXIT.get(status, 'unknown exit')} (exit {status})")

    # exit 0 alone passes, and the report must agree with it
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
    if report.get("verdict") != "EQUIVALENT":
        fail(f"exit 0 but the report says {report.get('verdict')}")
    stores = report.get("counted", {}).get("stores")
    if stores and len(stores) == 2:
        print(f"equiv: registers and latches, {stores[0]} in the RTL and {stores[1]} in the netlist, "
              f"{spare_flops} of them spare flops")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
