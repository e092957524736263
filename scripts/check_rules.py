# Manufacturability rule check

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_reach  # noqa: E402

USAGE = ("usage: LEVEL=zcal_dac|zcal_top DB=file.odb [ROUTED=1] [STAGE=place] "
         "openroad -python -exit scripts/check_rules.py [--list]")
RESERVED_LAYERS = {"zcal_dac": ["M6"], "zcal_top": ["M6", "M7"]}
TRUNK_LAYERS = {"zcal_dac": ["M5", "M6"], "zcal_top": ["M6", "M7"]}
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")
RECT_OPCODE = 14

Decoder = odb.dbWireDecoder
PATH_STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


def fail(message):
    print(f"check_rules: FAIL {message}", flush=True)
    sys.exit(1)


def report(name, count, examples):
    print(f"count {name} {count}" + (f"  e.g. {', '.join(examples[:3])}" if examples else ""), flush=True)
    return count


def reserved_bands(block, layers):
    """{layer: (first, period, half width, horizontal)} from each layer's track grid."""
    bands = {}
    for name in layers:
        layer = block.getDataBase().getTech().findLayer(name)
        grid = block.findTrackGrid(layer)
        if grid is None:
            fail(f"no track grid on {name}")
        horizontal = layer.getDirection() == "HORIZONTAL"
        positions = grid.getGridY() if horizontal else grid.getGridX()
        bands[name] = (positions[0], 5 * (positions[1] - positions[0]), layer.getWidth() // 2, horizontal)
    return bands


def on_reserved(bands, layer, x0, y0, x1, y1):
    if layer not in bands:
        return False
    first, period, half, horizontal = bands[layer]
    low, high = (y0, y1) if horizontal else (x0, x1)
    index = -(-(low - half - first) // period)
    centre = first + index * period
    return centre - half < high and centre + half > low


def metal_shapes(wire):
    """(layer, x0, y0, x1, y1) of each metal shape of a wire: segments and via enclosures."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                found.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return found


def wire_geometry(wire):
    """Centreline segments, vias and patch rectangles of a wire, in database units.

    Segments are (level, layer, x0, y0, x1, y1) with x0 <= x1 and y0 <= y1, vias are
    (bottom level, top level, x, y) and patches are (level, layer, x0, y0, x1, y1).
    """
    # Read the patch offsets from the raw opcodes, because the Python decoder cannot return them
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            offsets.append([wire.getData(index + step) for step in range(4)])

    segments, vias, patches = [], [], []
    decoder = Decoder()
    decoder.begin(wire)
    layer, point, virtual = None, None, False
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in PATH_STARTS:
            layer, point, virtual = decoder.getLayer(), None, op == Decoder.VWIRE
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            x, y = (decoder.getPoint() if op == Decoder.POINT else decoder.getPoint_ext())[:2]
            if point is not None and (x, y) != point and not virtual:
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                segments.append((layer.getRoutingLevel(), layer.getName(), x0, y0, x1, y1))
            point = (x, y)
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if op == Decoder.TECH_VIA else decoder.getVia()
            if point is None:
                raise ValueError(f"via {via.getName()} without a point")
            vias.append((via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()) + point)
            layer = decoder.getLayer()
        elif op == Decoder.RECT:
            if point is None or len(patches) == len(offsets):
                raise ValueError("patch without a point or offsets")
            dx0, dy0, dx1, dy1 = offsets[len(patches)]
            patches.append((layer.getRoutingLevel(), layer.getName(), point[0] + min(dx0, dx1),
                            point[1] + min(dy0, dy1), point[0] + max(dx0, dx1), point[1] + max(dy0, dy1)))
    if len(patches) != len(offsets):
        raise ValueError(f"{len(offsets)} patch opcodes but {len(patches)} patches decoded")
    return segments, vias, patches


def pin_shapes(net):
    """{routing level: [(x0, y0, x1, y1)]} of the pin shapes of the net's ITerms and BTerms."""
    shapes = {}
    for iterm in net.getITerms():
        for layer, box in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                shapes.setdefault(layer.getRoutingLevel(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.setdefault(layer.getRoutingLevel(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def inside(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def outside_length(segment, rects):
    """Centreline length of a segment outside the given pin shapes on its layer."""
    _, _, x0, y0, x1, y1 = segment
    horizontal = y0 == y1
    start, end = (x0, x1) if horizontal else (y0, y1)
    covered = []
    for px0, py0, px1, py1 in rects:
        if horizontal and py0 <= y0 <= py1:
            low, high = max(start, px0), min(end, px1)
        elif not horizontal and px0 <= x0 <= px1:
            low, high = max(start, py0), min(end, py1)
        else:
            continue
        if low < high:
            covered.append((low, high))
    inner, reached = 0, start
    for low, high in sorted(covered):
        if high > reached:
            inner += high - max(low, reached)
            reached = high
    return end - start - inner


class Groups:
    """Union-find over node indices."""

    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def low_trunk_segments(net, trunk_level, pitches, units):
    """Counted (layer, length um) of one trunk net below the trunk layers, and the number examined.

    Wire below the trunk is grouped into connected pieces. A piece that touches one of the net's
    pins is a pin drop, and on each layer from that pin's layer up to the trunk it may carry one
    track pitch of wire outside the pin shapes. Every other segment counts, as does every patch
    longer than two pitches.
    """
    segments, vias, patches = wire_geometry(net.getWire())
    pins = pin_shapes(net)
    segments = [segment for segment in segments if segment[0] < trunk_level]
    vias = [via for via in vias if via[0] < trunk_level]
    counted = []

    # Count long patches on their own
    for level, layer, x0, y0, x1, y1 in patches:
        if level < trunk_level and max(x1 - x0, y1 - y0) > 2 * pitches[level]:
            counted.append((layer, max(x1 - x0, y1 - y0) / units))

    # Index segments by layer and line
    rows, columns = {}, {}
    for index, (level, _, x0, y0, x1, y1) in enumerate(segments):
        if y0 == y1:
            rows.setdefault((level, y0), []).append(index)
        if x0 == x1:
            columns.setdefault((level, x0), []).append(index)

    def touching(level, x, y):
        for index in rows.get((level, y), []):
            if segments[index][2] <= x <= segments[index][4]:
                yield index
        for index in columns.get((level, x), []):
            if segments[index][3] <= y <= segments[index][5]:
                yield index

    # Join segments that meet, and vias to what they land on
    groups = Groups(len(segments) + len(vias))
    for index, (level, _, x0, y0, x1, y1) in enumerate(segments):
        for x, y in ((x0, y0), (x1, y1)):
            for other in touching(level, x, y):
                groups.join(index, other)
    stacked = {}
    for offset, (bottom, top, x, y) in enumerate(vias):
        node = len(segments) + offset
        for level in (bottom, top):
            if level >= trunk_level:
                continue
            for other in touching(level, x, y):
                groups.join(node, other)
            stacked.setdefault((level, x, y), []).append(node)
    for nodes in stacked.values():
        for node in nodes[1:]:
            groups.join(nodes[0], node)

    # Find the lowest pin layer that each piece touches
    pin_level = {}
    for offset, (bottom, top, x, y) in enumerate(vias):
        for level in (bottom, top):
            if inside(pins.get(level, []), x, y):
                root = groups.find(len(segments) + offset)
                pin_level[root] = min(level, pin_level.get(root, level))
    outside = []
    for index, segment in enumerate(segments):
        level, _, x0, y0, x1, y1 = segment
        rects = pins.get(level, [])
        length = outside_length(segment, rects)
        outside.append(length)
        if length < x1 - x0 + y1 - y0 or inside(rects, x0, y0) or inside(rects, x1, y1):
            root = groups.find(index)
            pin_level[root] = min(level, pin_level.get(root, level))

    # Allow one pitch a layer in each pin drop
    totals = {}
    for index, segment in enumerate(segments):
        key = (groups.find(index), segment[0])
        totals[key] = totals.get(key, 0) + outside[index]
    for index, (level, layer, *_) in enumerate(segments):
        if outside[index] == 0:
            continue
        root = groups.find(index)
        drop = root in pin_level and pin_level[root] <= level and totals[(root, level)] <= pitches[level]
        if not drop:
            counted.append((layer, outside[index] / units))
    return counted, len(segments) + len(patches)


def check_trunk(block, level, listing):
    """Unlisted long clock nets and trunk segments below the trunk layers; returns the failures."""
    units = block.getDbUnitsPerMicron()
    names = clock_reach.stored(block)
    if names is None:
        print(f"FAIL  the database holds no stored trunk list (block property {clock_reach.PROPERTY})", flush=True)
        return 1
    if not names:
        print("FAIL  the stored trunk list is empty", flush=True)
        return 1
    listed = set(names)

    # Reach of every clock net through its repeaters
    reaches = clock_reach.classify(block, 0.0)
    print(f"info  {len(names)} stored trunk nets, {len(reaches)} clock nets with a sink", flush=True)
    if listing:
        for name in names:
            distance, sink = reaches.get(name, (0.0, None))
            print(f"trunk_net {name} {distance:.1f} {sink or '-'}", flush=True)

    # Clock nets outside the list that now reach too far
    limit = clock_reach.UNLISTED_REACH_UM
    unlisted = sorted(((distance, name) for name, (distance, _) in reaches.items()
                       if name not in listed and distance > limit), reverse=True)
    examples = [f"{name} {distance:.1f}um" for distance, name in unlisted]
    failures = report("unlisted_long_clock_nets", len(unlisted), examples)

    # Trunk wire below the trunk layers
    tech = block.getDataBase().getTech()
    trunk_layers = [tech.findLayer(name) for name in TRUNK_LAYERS[level]]
    trunk_level = min(layer.getRoutingLevel() for layer in trunk_layers)
    pitches = {layer.getRoutingLevel(): layer.getPitch() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    missing, unrouted, counted, examined, checked = [], [], [], 0, 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            missing.append(name)
            continue
        if net.getWire() is None:
            unrouted.append(name)
            continue
        try:
            found, seen = low_trunk_segments(net, trunk_level, pitches, units)
        except ValueError as error:
            fail(f"cannot read the wire of {name}: {error}")
        checked += 1
        examined += seen
        counted += [(length, f"{name}:{layer}:{length:.3f}um") for layer, length in found]
    below = ", ".join(layer.getName() for layer in tech.getLayers()
                      if layer.getType() == "ROUTING" and layer.getRoutingLevel() < trunk_level)
    print(f"info  {checked} trunk nets checked, {examined} segments and patches on {below} examined", flush=True)
    counted.sort(key=lambda item: -item[0])
    failures += report("trunk_segments_below_trunk_layers", len(counted), [text for _, text in counted])
    if missing:
        print(f"FAIL  {len(missing)} stored trunk nets are not in the database, e.g. {', '.join(missing[:3])}",
              flush=True)
        failures += len(missing)
    if unrouted:
        print(f"FAIL  {len(unrouted)} stored trunk nets have no wire, e.g. {', '.join(unrouted[:3])}", flush=True)
        failures += len(unrouted)
    return failures


def padded(master):
    name = master.getName()
    return len(master.getMTerms()) >= 5 or name.startswith("SDF") or name.startswith("ICG")


def main():
    level = os.environ.get("LEVEL", "")
    path = os.environ.get("DB", "")
    stage = os.environ.get("STAGE", "")
    if level not in RESERVED_LAYERS or stage not in ("", "place"):
        fail(USAGE)
    if not os.path.isfile(path):
        fail(f"no database at '{path}'\n{USAGE}")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    print(f"check_rules: {level} from {path}", flush=True)
    bands = reserved_bands(block, RESERVED_LAYERS[level])

    # Wire on reserved tracks, supply stripes and routed signal and clock wires alike
    hits, examples, routed = 0, [], 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                if on_reserved(bands, name, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    hits += 1
                    examples.append(f"{net.getName()}:{name}")
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        for name, x0, y0, x1, y1 in metal_shapes(wire):
            if on_reserved(bands, name, x0, y0, x1, y1):
                hits += 1
                examples.append(f"{net.getName()}:{name}")
    print(f"info  {routed} nets with routed wire", flush=True)
    failures = report("reserved_track_wires", hits, examples)
    if os.environ.get("ROUTED") == "1" and routed == 0:
        print("FAIL  the database was given as routed but holds no routed wire", flush=True)
        failures += 1

    # Clock trunk, which exists only once the clock tree is built
    if stage == "place":
        if clock_reach.stored(block) is not None:
            print("FAIL  STAGE=place given for a database that holds a stored trunk list", flush=True)
            failures += 1
        else:
            print("info  placed database, trunk rules apply from the clock tree on", flush=True)
    else:
        failures += check_trunk(block, level, "--list" in sys.argv[1:])

    # Padded cells without one free site on each side, against their neighbours in the row
    missing, examples, checked = 0, [], 0
    sites = {row.getOrigin()[1]: row.getSite().getWidth() for row in block.getRows()}
    placed = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getName().startswith(SKIPPED_CELLS) or "TAP" in master.getName():
            continue
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), padded(master), inst.getName()))
    for y, cells in placed.items():
        cells.sort()
        site = sites.get(y)
        for index, (x0, x1, pad, name) in enumerate(cells):
            if not pad:
                continue
            checked += 1
            if site is None:
                missing += 1
                examples.append(f"{name}:off-row")
                continue
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if (left is not None and x0 - left < site) or (right is not None and right - x1 < site):
                missing += 1
                examples.append(name)
    print(f"info  {checked} padded cells checked", flush=True)
    failures += report("missing_padding", missing, examples)

    print(f"check_rules: {'PASS' if failures == 0 else 'FAIL'}", flush=True)
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
