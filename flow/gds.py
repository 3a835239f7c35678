import json
import sys

import klayout.db as db

METAL_LAYERS = [68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def component_masters(def_file):
    masters = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.add(fields[2])
    if not masters:
        sys.exit(f"no components in {def_file}")
    return masters


def routing_vias(def_file):
    """Names of the vias in the wiring of the DEF, each a name that follows a point of a route."""
    keywords = {"(", ")", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"}
    used = set()
    routing = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                routing = True
            elif line.startswith("END "):
                routing = False
            elif routing:
                tokens = line.split()
                for previous, token in zip(tokens, tokens[1:]):
                    if previous == ")" and token not in keywords and not token[0].isdigit():
                        used.add(token)
    return used


def main(stream_file):
    with open(stream_file) as handle:
        stream = json.load(handle)

    # The technology's own list of LEF files counts from the folder of the DEF, so every LEF is
    # named here with its full path. A DEF read without its technology LEF loses its vias.
    technology = db.Technology()
    technology.load(stream["layer_map"])
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = stream["lef"]

    layout = db.Layout()
    layout.read(stream["def"], options)
    top = layout.cell(stream["top"])
    if top is None:
        sys.exit(f"no cell {stream['top']} in {stream['def']}")

    # cell layouts in place of the LEF abstracts of every component
    masters = component_masters(stream["def"])
    replaced = set()
    for gds_file in stream["cells"]:
        library = db.Layout()
        library.read(gds_file)
        for name in sorted(masters - replaced):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            replaced.add(name)
    missing = sorted(masters - replaced)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Pin shapes are drawn as metal too, or the wires of the level above can stop short of them.
    for layer in METAL_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pins))

    # The reader drops a via that it cannot find in the LEFs with no more than a warning.
    vias = routing_vias(stream["def"])
    lost = sorted(name for name in vias if layout.cell(f"VIA_{name}") is None)
    if not vias or lost:
        sys.exit(f"{len(lost)} of the {len(vias)} vias of the wiring are missing, such as {', '.join(lost[:5])}")

    layout.write(stream["gds"])
    print(f"gds: {len(replaced)} cell layouts, {len(vias)} kinds of via, {stream['gds']}")


if __name__ == "__main__":
    main(sys.argv[1])
