"""Layout pictures of a block: standard cells coloured by unit, and the clock tree.

usage: openroad -python -exit scripts/layout_picture.py DATABASE FOLDER
"""
import os
import re
import sys
from collections import Counter, defaultdict

import odb
import klayout.db as kdb
import klayout.lay as klay

# first match wins, so the output unit is taken out of the encode path before the rest
UNITS = [
    ("count", "count path", 0x3366CC, r"u_(token_input|count_update|node_counts|count_bank\d+)\."),
    ("search", "search array", 0xFF9900, r"u_search_array\."),
    ("output", "output", 0xDC3912, r"(u_encode_path\.)?u_stream_output\.|u_out_buffer\."),
    ("encode", "encode path", 0x2CA02C, r"u_encode_path\."),
    ("sequencer", "sequencer", 0x9467BD, r"u_sequencer\."),
    ("register", "register port", 0x17BECF, r"u_register_port\."),
]
CLOCK_TREE_COLOUR = 0x000000
UNASSIGNED_COLOUR = 0xAAAAAA
PORT_COLOURS = [0x000000, 0x8C564B, 0x7F7F7F]
SPARE_COLOURS = [0xE377C2, 0xBCBD22, 0x8C564B]
FAINT_COLOUR = 0xE2E2E2
MACRO_FILL = 0xF4F4F4
MACRO_FRAME = 0x303030

ROOT_GATE = re.compile(r"u_gate_(\w+)")
CLOCK_GATE_CELL = "ICG"
SCAN_PINS = {"SE", "SI"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}

WIDTH_PIXELS = 960
TEXT_SIZE = 3.2
MARGIN = 8.0


# every clock net and tree cell keeps the port or root gate that it hangs below
def trace_clock_tree(block):
    ports = [bterm for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
    net_domain = {}
    cell_domain = {}
    pending = [(bterm.getNet(), bterm.getName()) for bterm in ports]
    while pending:
        net, domain = pending.pop()
        if net.getId() in net_domain:
            continue
        net_domain[net.getId()] = (net, domain)
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            instance = iterm.getInst()
            master = instance.getMaster()
            if master.isBlock():
                continue

            # a register ends the trace at its clock pin, a clock gate passes it on
            is_gate = master.getName().startswith(CLOCK_GATE_CELL)
            if (iterm.getMTerm().getSigType() == "CLOCK") != is_gate:
                continue

            root = ROOT_GATE.match(instance.getName())
            below = root.group(0) if root else domain
            cell_domain[instance.getId()] = (instance, below, root is not None)
            for output in instance.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    pending.append((output.getNet(), below))
    return ports, net_domain, cell_domain


def assign_units(block, clock_nets, tree_cells):
    patterns = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]
    nodes = []
    unit = []
    for instance in block.getInsts():
        if instance.getMaster().getType() in PHYSICAL_TYPES:
            continue
        if instance.getId() in tree_cells:
            continue
        name = instance.getName()
        seed = next((key for key, pattern in patterns if pattern.match(name)), None)
        if instance.getMaster().isBlock() and seed is None:
            continue
        nodes.append(instance)
        unit.append(seed)
    index = {instance.getId(): position for position, instance in enumerate(nodes)}
    seeded = Counter(key for key, instance in zip(unit, nodes)
                     if key and not instance.getMaster().isBlock())

    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getId() in clock_nets:
            continue
        drivers = []
        sinks = []
        for iterm in net.getITerms():
            position = index.get(iterm.getInst().getId())
            if position is None or iterm.getMTerm().getName() in SCAN_PINS:
                continue
            if iterm.getIoType() == "OUTPUT":
                drivers.append(position)
            elif iterm.getIoType() == "INPUT":
                sinks.append(position)
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)

    # a cell without a unit in its name takes the majority unit of the cells that it
    # drives, and of its drivers where those give none
    def spread(neighbours):
        changed = False
        frontier = [position for position, key in enumerate(unit) if key is None]
        while frontier:
            votes = {}
            for position in frontier:
                counted = Counter(unit[other] for other in neighbours[position] if unit[other])
                if counted:
                    votes[position] = counted.most_common(1)[0][0]
            for position, key in votes.items():
                unit[position] = key
            changed = changed or bool(votes)
            frontier = {other for position in votes
                        for other in fanin[position] + fanout[position] if unit[other] is None}
        return changed

    while spread(fanout) | spread(fanin):
        pass

    cells = [(instance, key) for instance, key in zip(nodes, unit)
             if not instance.getMaster().isBlock()]
    return cells, seeded


def new_view(name, dbu):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = dbu
    top = layout.create_cell(name)
    view.cellview(index).cell = top
    return view, layout, top


def add_layer(view, layout, fill, frame=None, width=1):
    index = layout.layer(layout.layers() + 1, 0)
    node = klay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = fill if frame is None else frame
    node.width = width
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    return index


def to_microns(box, dbu):
    return kdb.DBox(box.xMin() * dbu, box.yMin() * dbu, box.xMax() * dbu, box.yMax() * dbu)


def label_box(text, size, x, y):
    return kdb.DBox(x, y - 0.7 * size, x + 0.85 * size * len(text), y + 0.7 * size)


def add_text(top, layer, text, x, y, size, rotated=False, centred=False):
    shape = kdb.DText(text, kdb.DTrans(kdb.DTrans.R90 if rotated else kdb.DTrans.R0, kdb.DVector(x, y)))
    shape.size = size
    shape.halign = kdb.HAlign.HAlignCenter if centred else kdb.HAlign.HAlignLeft
    shape.valign = kdb.VAlign.VAlignCenter
    top.shapes(layer).insert(shape)


def draw_macros(view, layout, top, macros, dbu, frame):
    layer = add_layer(view, layout, MACRO_FILL, frame, 2)
    boxes = []
    for instance in macros:
        box = to_microns(instance.getBBox(), dbu)
        top.shapes(layer).insert(box)
        boxes.append(box)
    return boxes


def name_macros(view, layout, top, macros, boxes, colour):
    layer = add_layer(view, layout, None, colour)
    for instance, box in zip(macros, boxes):
        add_text(top, layer, instance.getName().split(".")[0], box.center().x, box.center().y,
                 TEXT_SIZE, rotated=box.height() > box.width(), centred=True)


def draw_legend(view, layout, top, die, entries):
    width = 13.0 + 0.85 * TEXT_SIZE * max(len(text) for _, text, _ in entries)
    x = die.right + 7.0
    y = die.top - 4.0
    text_layer = add_layer(view, layout, None, 0x000000)
    for colour, text, shape in entries:
        if shape == "ring":
            layer = add_layer(view, layout, None, colour, 2)
            top.shapes(layer).insert(kdb.DPolygon.ellipse(kdb.DBox(x, y - 2, x + 4, y + 2), 32))
        elif shape == "port":
            layer = add_layer(view, layout, colour)
            top.shapes(layer).insert(kdb.DPolygon([kdb.DPoint(x, y - 2), kdb.DPoint(x + 4, y - 2),
                                                   kdb.DPoint(x + 2, y + 2)]))
        else:
            layer = add_layer(view, layout, colour if shape == "fill" else MACRO_FILL,
                              colour, 2 if shape == "macro" else 1)
            top.shapes(layer).insert(kdb.DBox(x, y - 2, x + 4, y + 2))
        add_text(top, text_layer, text, x + 6.0, y, TEXT_SIZE)
        y -= 7.0
    return width


def save(view, die, legend_width, path):
    area = kdb.DBox(die.left - MARGIN, die.bottom - MARGIN, die.right + legend_width, die.top + MARGIN)
    height = round(WIDTH_PIXELS * area.height() / area.width())
    view.max_hier()
    view.save_image_with_options(path, WIDTH_PIXELS, height, 0, 3, 0, area, False)
    print(f"wrote {path} ({WIDTH_PIXELS} x {height} px)")


def place_label(text, target, die, taken):
    size = TEXT_SIZE
    width = 0.85 * size * len(text)
    middle = target.center()
    starts = [
        (target.right + 2.0, middle.y),
        (target.left - 2.0 - width, middle.y),
        (middle.x - width / 2, target.top + 1.5 + 0.7 * size),
        (middle.x - width / 2, target.bottom - 1.5 - 0.7 * size),
    ]
    shifts = [0.0] + [sign * row * 1.6 * size for row in range(1, 20) for sign in (1, -1)]
    for shift in shifts:
        for x, y in starts:
            box = label_box(text, size, x, y + shift)
            if box.inside(die) and not any(box.overlaps(other) for other in taken):
                taken.append(box)
                return box
    box = label_box(text, size, *starts[0])
    taken.append(box)
    return box


def draw_units(block, cells, tree_cells, macros, path):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    view, layout, top = new_view(block.getName(), 1.0 / dbu)
    die = to_microns(block.getDieArea(), 1.0 / dbu)
    top.shapes(add_layer(view, layout, None, 0x808080)).insert(die)

    layers = {None: add_layer(view, layout, UNASSIGNED_COLOUR)}
    for key, _, colour, _ in UNITS:
        layers[key] = add_layer(view, layout, colour)
    counts = Counter()
    for instance, key in cells:
        box = instance.getBBox()
        top.shapes(layers[key]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        counts[key] += 1

    clock_layer = add_layer(view, layout, CLOCK_TREE_COLOUR)
    for instance, _, _ in tree_cells.values():
        box = instance.getBBox()
        top.shapes(clock_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    boxes = draw_macros(view, layout, top, macros, 1.0 / dbu, MACRO_FRAME)
    name_macros(view, layout, top, macros, boxes, 0x000000)

    entries = [(colour, f"{name} ({counts[key]:,})", "fill") for key, name, colour, _ in UNITS]
    entries.append((CLOCK_TREE_COLOUR, f"clock tree ({len(tree_cells):,})", "fill"))
    entries.append((UNASSIGNED_COLOUR, f"not assigned ({counts[None]:,})", "fill"))
    entries.append((MACRO_FRAME, "SRAM macro", "macro"))
    legend_width = draw_legend(view, layout, top, die, entries)
    save(view, die, legend_width, path)


def domain_colours(ports, clock_nets):
    nets_per_port = Counter(domain for _, domain in clock_nets.values())
    names = sorted((port.getName() for port in ports), key=lambda name: -nets_per_port[name])
    colours = dict(zip(names, PORT_COLOURS))
    spare = iter(SPARE_COLOURS)
    unit_colours = {key: colour for key, _, colour, _ in UNITS}
    for domain in sorted(set(domain for _, domain in clock_nets.values()) - set(names)):
        word = ROOT_GATE.match(domain).group(1)
        colours[domain] = unit_colours.get(word) or next(spare, 0x7F7F7F)
    return names, colours


def draw_clock_tree(block, cells, tree_cells, clock_nets, ports, macros, path):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    view, layout, top = new_view(block.getName(), 1.0 / dbu)
    die = to_microns(block.getDieArea(), 1.0 / dbu)
    top.shapes(add_layer(view, layout, None, 0x808080)).insert(die)

    faint = add_layer(view, layout, FAINT_COLOUR)
    for instance, _ in cells:
        box = instance.getBBox()
        top.shapes(faint).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    macro_boxes = draw_macros(view, layout, top, macros, 1.0 / dbu, 0x909090)

    port_names, colours = domain_colours(ports, clock_nets)
    order = [name for name in colours if name not in port_names] + port_names[::-1]
    layers = {domain: add_layer(view, layout, colours[domain]) for domain in order}

    # wires are widened to about two pixels, or they vanish at this scale
    half_width = round(0.3 * dbu)
    for net, domain in clock_nets.values():
        shapes = top.shapes(layers[domain])
        wire = net.getWire()

        # an unrouted net is drawn as lines from its driver to every sink
        if wire is None:
            driver = None
            sinks = []
            for iterm in net.getITerms():
                found, x, y = iterm.getAvgXY()
                if found and iterm.getIoType() == "OUTPUT":
                    driver = kdb.Point(x, y)
                elif found:
                    sinks.append(kdb.Point(x, y))
            for bterm in net.getBTerms():
                pin = bterm.getBPins()[0].getBBox()
                driver = kdb.Point((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)
            for sink in sinks if driver else []:
                shapes.insert(kdb.Path([driver, sink], half_width))
            continue

        paths = odb.dbWirePathItr()
        wire_path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(wire_path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                box = kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.insert(box.enlarged(max(0, half_width - box.width() // 2),
                                           max(0, half_width - box.height() // 2)))

    for instance, domain, _ in tree_cells.values():
        box = instance.getBBox()
        cell = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        top.shapes(layers[domain]).insert(cell.enlarged(max(0, 2 * half_width - cell.width() // 2),
                                                        max(0, 2 * half_width - cell.height() // 2)))

    ring_layer = add_layer(view, layout, None, 0x000000, 3)
    port_layer = add_layer(view, layout, 0x000000)
    background = add_layer(view, layout, 0xFFFFFF)
    text_layer = add_layer(view, layout, None, 0x000000)
    taken = list(macro_boxes)
    gates = sorted((instance for instance, _, root in tree_cells.values() if root), key=lambda i: i.getName())
    rings = []
    for instance in gates:
        centre = to_microns(instance.getBBox(), 1.0 / dbu).center()
        ring = kdb.DBox(centre.x - 3.5, centre.y - 3.5, centre.x + 3.5, centre.y + 3.5)
        top.shapes(ring_layer).insert(kdb.DPolygon.ellipse(ring, 32))
        rings.append(ring)
    taken += rings
    for instance, ring in zip(gates, rings):
        text = instance.getName().split(".")[0]
        box = place_label(text, ring, die, taken)
        top.shapes(background).insert(box.enlarged(0.6, 0.3))
        add_text(top, text_layer, text, box.left, box.center().y, TEXT_SIZE)

    for port in ports:
        pin = to_microns(port.getBPins()[0].getBBox(), 1.0 / dbu).center()
        inward = min([(pin.y - die.bottom, kdb.DVector(0, 1)), (die.top - pin.y, kdb.DVector(0, -1)),
                      (pin.x - die.left, kdb.DVector(1, 0)), (die.right - pin.x, kdb.DVector(-1, 0))],
                     key=lambda side: side[0])[1]
        across = kdb.DVector(inward.y, inward.x)
        base = pin - inward * 5.0
        top.shapes(port_layer).insert(kdb.DPolygon([pin, base + across * 2.5, base - across * 2.5]))
        beside = pin - inward * 3.0 + kdb.DVector(abs(across.x), abs(across.y)) * 4.0
        add_text(top, text_layer, port.getName(), beside.x, beside.y, TEXT_SIZE)

    name_macros(view, layout, top, macros, macro_boxes, 0x606060)

    entries = [(colours[name], f"{name}, ungated", "fill") for name in port_names]
    entries += [(colours[name], name, "fill") for name in colours if name not in port_names]
    entries.append((0x000000, "root clock gate", "ring"))
    entries.append((0x000000, "clock port", "port"))
    entries.append((FAINT_COLOUR, "other cells", "fill"))
    legend_width = draw_legend(view, layout, top, die, entries)
    save(view, die, legend_width, path)


def main(argv):
    if len(argv) != 3:
        print("usage: layout_picture.py DATABASE FOLDER")
        return 2
    if not os.path.isfile(argv[1]):
        print(f"FAIL no database at {argv[1]}")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, argv[1])
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL {argv[1]} holds no block")
        return 2

    ports, clock_nets, tree_cells = trace_clock_tree(block)
    if not ports:
        print("FAIL no clock port found")
        return 1
    cells, seeded = assign_units(block, clock_nets, tree_cells)
    macros = sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()),
                    key=lambda instance: instance.getName())

    placed = Counter(key for _, key in cells)
    print(f"{'unit':14s} {'named':>7s} {'assigned':>9s}")
    for key, name, _, _ in UNITS:
        print(f"{name:14s} {seeded[key]:7d} {placed[key] - seeded[key]:9d}")
    print(f"{'not assigned':14s} {'':7s} {placed[None]:9d}")
    print(f"clock tree: {len(tree_cells)} cells on {len(clock_nets)} nets from "
          + ", ".join(port.getName() for port in ports))
    microns = 1.0 / block.getDb().getTech().getDbUnitsPerMicron()
    for instance, _, root in sorted(tree_cells.values(), key=lambda entry: entry[0].getName()):
        if root:
            box = to_microns(instance.getBBox(), microns)
            print(f"root gate {instance.getName()} at {box.left:.2f} {box.bottom:.2f}")

    os.makedirs(argv[2], exist_ok=True)
    draw_units(block, cells, tree_cells, macros, os.path.join(argv[2], f"{block.getName()}_units.png"))
    draw_clock_tree(block, cells, tree_cells, clock_nets, ports, macros,
                    os.path.join(argv[2], f"{block.getName()}_clock_tree.png"))
    return 0


sys.exit(main(sys.argv))
