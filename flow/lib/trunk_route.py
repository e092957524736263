# Clock trunk classification and pre-route

import math
import os
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

sys.path.insert(0, "scripts")
import clock_reach  # noqa: E402

LEVEL = os.environ["DESIGN"]
SOURCE = os.environ["IN"]
TARGET = os.environ["OUT"]
REPORT = os.environ["REPORT"]
THREADS = int(os.environ["TRUNK_THREADS"])

# Trunk layers: the bus of each net runs on the lower one, its risers on the upper one
TRUNK = {"zcal_dac": ("M5", "M6"), "zcal_top": ("M6", "M7")}[LEVEL]
# The signal layers of the level's routing, for pin access as the detailed router computes it
ROUTE_LAYERS = {"zcal_dac": "M2-M6", "zcal_top": "M2-M7"}[LEVEL]
# The global router's cell edge in dbu at both levels. The detailed router's workers are whole cells, and a
# worker that holds a drop's touch on a pin but none of that pin's access points stops the router
# (DRT-1231). So each drop touches its pin inside a cell that holds one of the pin's access points.
GCELL = 570
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = {("M1", "M2"): "VIA12", ("M2", "M3"): "VIA23", ("M3", "M4"): "VIA34", ("M4", "M5"): "VIA45",
        ("M5", "M6"): "VIA56", ("M6", "M7"): "VIA67"}

# Clearance to foreign shapes, in dbu, above the layers' minimum spacing to cover end-of-line rules
CLEARANCE = {"M1": 20, "M2": 25, "M3": 25, "M4": 40, "M5": 40, "M6": 45, "M7": 45}
# Drawn trunk wires keep their neighbouring tracks empty when longer than this, in dbu
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
QUIET_LENGTH = 1000
# Spacing to a shape wider than the layer's minimum width, in dbu: the tech LEF's spacing tables on M4 to M7
# (0.072 um beside a width above the minimum, at any parallel run). A partition's obstruction, which covers
# its whole outline on every layer it uses, is such a shape. It is kept on the trunk layers, where buses and
# risers run beside the partitions; on the layer of a partition's pins, a drop meets the obstruction only at
# the pin it lands on.
WIDE_SPACING = {layer: 72 for layer in TRUNK}
MIN_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
# End-of-line keep-out of the tech LEF (LEF58_EOLKEEPOUT) by layer, in dbu: how far ahead of a minimum-width
# line end, and how far beside its sides, another shape's metal may not stand. The clearance above falls
# short of it ahead of a line end: two drops of one net on one M5 track, 46 dbu apart end to end, broke it on
# top-final-9.
EOL_KEEPOUT = {"M1": (31, 0), "M2": (31, 13), "M3": (31, 13), "M4": (48, 25), "M5": (48, 25), "M6": (48, 33),
               "M7": (48, 33)}
# Room between via cuts on the trunk layers, centre to centre, in dbu
CUT_ROOM = 100
# Room between the cuts of two drops to different pins of one net, centre to centre, in dbu, by the
# metal layer below the cut: width and spacing of V1 and V2; above, the sign-off routing check flagged
# V3 to V5 cuts 36 and 48 apart on top-final-8 and passed V4 cuts 96 apart
DROP_CUT_ROOM = {"M1": 40, "M2": 40, "M3": 96, "M4": 96, "M5": 96, "M6": 96}
# Shapes shorter than this are via pads and patches, which a trunk wire may pass
PAD_LENGTH = 300
# The ends of a trunk wire, where drops and vias crowd, are left out of that
QUIET_END = 600
BIN = 2000
# A port register moved by the trunk stays this close to its port, under the 10 um of the plan
PORT_REACH_UM = 9.5
# The plan's rule of a register within 10 um of each port holds for the partition's ports
PORT_RULE_LEVELS = ("zcal_dac",)


def siblings(owner, other):
    """Whether two owners are drops to different pins of one net."""
    return isinstance(owner, tuple) and isinstance(other, tuple) and owner[0] == other[0] and owner != other


def related(owner, other):
    """Whether two owners' shapes may stand at any distance: one net's, except two drops to different pins
    of it. A drop's owner is (net, pin), so that drops to nearby pins of one net either merge or keep the
    spacing from each other: two full via stacks to abutted pins 0.057 um apart broke metal and cut spacing
    on top-final-8."""
    if owner == other:
        return True
    if owner is None or other is None:
        return False
    if isinstance(owner, tuple) and isinstance(other, tuple):
        return False
    return (owner[0] if isinstance(owner, tuple) else owner) == (other[0] if isinstance(other, tuple) else other)


class Shapes:
    """Shapes by layer in square bins, each with its owner: a net name, (net name, pin name) for a pin's
    drop, or None for a blockage."""

    def __init__(self, horizontal):
        self.bins = defaultdict(list)
        self.horizontal = horizontal

    def keys(self, layer, box):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                yield (layer, bx, by)

    def add(self, layer, box, owner, wire=True):
        for key in self.keys(layer, box):
            self.bins[key].append((box, owner, wire))

    def remove(self, layer, box, owner):
        for key in self.keys(layer, box):
            entries = self.bins[key]
            for index, entry in enumerate(entries):
                if entry[0] == box and entry[1] == owner:
                    del entries[index]
                    break

    def clash(self, layer, box, owner, margin, wires_only=False):
        """Whether a foreign shape comes nearer than margin, or than the layer's spacing for a blockage.
        With wires_only, only signal and clock wires longer than a via pad count."""
        ahead, beside = EOL_KEEPOUT[layer] if margin > 0 else (0, 0)
        reach = max(margin, WIDE_SPACING.get(layer, 0), ahead)
        grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        for key in self.keys(layer, grown):
            for other, other_owner, wire in self.bins.get(key, ()):
                if owner is not None and related(owner, other_owner):
                    continue
                # Metal of two drops of one net may merge, but not stand apart closer than the room
                merge = siblings(owner, other_owner)
                if wires_only and (wire is not True or max(other[2] - other[0], other[3] - other[1]) < PAD_LENGTH):
                    continue
                room = min(margin, SPACING[layer]) if wire is False else margin
                if margin > 0 and layer in WIDE_SPACING \
                        and min(other[2] - other[0], other[3] - other[1]) > MIN_WIDTH[layer]:
                    room = max(room, WIDE_SPACING[layer])
                if other[0] < box[2] + room and other[2] > box[0] - room and other[1] < box[3] + room \
                        and other[3] > box[1] - room:
                    if merge and other[0] <= box[2] and other[2] >= box[0] and other[1] <= box[3] \
                            and other[3] >= box[1]:
                        continue
                    return True
                if wire is True and self.end_facing(layer, box, other, ahead, beside):
                    return True
        return False

    def end_facing(self, layer, box, other, ahead, beside):
        """Whether two shapes on one layer stand end to end, apart but closer than the keep-out ahead of a line
        end, and within its reach beside the line."""
        if self.horizontal[layer]:
            along = max(other[0] - box[2], box[0] - other[2])
            across = max(other[1] - box[3], box[1] - other[3])
        else:
            along = max(other[1] - box[3], box[1] - other[3])
            across = max(other[0] - box[2], box[0] - other[2])
        return 0 < along < ahead and across < beside


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(SOURCE)
    block = design.getBlock()
    db_tech = block.getDataBase().getTech()
    units = block.getDbUnitsPerMicron()
    layers = {name: db_tech.findLayer(name) for name in ORDER}
    vias = {pair: db_tech.findVia(name) for pair, name in VIAS.items()}
    VIA_OBJECTS.update(vias)
    horizontal = {name: layers[name].getDirection() == "HORIZONTAL" for name in ORDER}
    tracks = {}
    for name in ORDER[1:]:
        grid = block.findTrackGrid(layers[name])
        tracks[name] = sorted(grid.getGridY() if horizontal[name] else grid.getGridX())
    pitch = {name: tracks[name][1] - tracks[name][0] for name in ORDER[1:]}
    half = {name: layers[name].getWidth() // 2 for name in ORDER}

    # Pin access as the detailed router will compute it. Its access points belong to a class of
    # instances (master, orientation, offset to the tracks), so a cell that moves takes the points of
    # the class it lands in; the offset is kept modulo the least common multiple of the track pitches.
    design.evalTclString(f"set_thread_count {THREADS}")
    design.evalTclString(f"set_routing_layers -signal {ROUTE_LAYERS}")
    period = {True: 1, False: 1}
    for name in ORDER[1:]:
        period[horizontal[name]] = math.lcm(period[horizontal[name]], pitch[name])

    def class_key(inst):
        x, y = inst.getLocation()
        return (inst.getMaster().getName(), inst.getOrient(), x % period[False], y % period[True])

    def access_table():
        """Preferred access points by class, and by master, orientation and row offset for a cell that
        moves into a class that no instance stands in yet: its points then come from a class that
        differs only in the offset along the rows, a fraction of a track."""
        design.evalTclString("pin_access")
        table = defaultdict(lambda: defaultdict(set))
        for inst in block.getInsts():
            key = class_key(inst)
            for iterm in inst.getITerms():
                for point in iterm.getPrefAccessPoints():
                    x, y = point.getPoint()
                    entry = (x, y, point.getLayer().getName())
                    table[key][iterm.getMTerm().getName()].add(entry)
                    table[(key[0], key[1], None, key[3])][iterm.getMTerm().getName()].add(entry)
        return table

    access = access_table()

    def access_points(term):
        """The term's access points in block coordinates, or None where its class has none known."""
        if not isinstance(term, odb.dbITerm):
            return None
        inst = term.getInst()
        key = class_key(inst)
        points = access.get(key, {}).get(term.getMTerm().getName()) \
            or access.get((key[0], key[1], None, key[3]), {}).get(term.getMTerm().getName())
        if not points:
            return None
        x0, y0 = inst.getLocation()
        return [(x0 + x, y0 + y, layer) for x, y, layer in points]

    def cell_of(point):
        return (point[0] // GCELL, point[1] // GCELL)

    # Drops keep to their pins' access cells unless a cell finds no place where they can
    use_access = [True]

    # Classify the trunk once, on the built tree
    found = clock_reach.classify(block)
    names = sorted(found, key=lambda name: -found[name][0])
    clock_reach.store(block, names)
    print(f"trunk_route: {len(names)} trunk nets on {LEVEL}", flush=True)

    # Fix every cell on the trunk and keep repair off the trunk's nets and drivers, so that no later
    # legalization or resizing moves a drawn pin drop. The registers stay open to repair, because hold
    # repair buffers their outputs; it swaps their flavour, which keeps the pins where they are.
    fixed = 0
    for name in names:
        net = block.findNet(name)
        net.setDoNotTouch(True)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or inst.getMaster().isBlock():
                inst.setDoNotTouch(True)
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                inst.setPlacementStatus("FIRM")
                fixed += 1
    print(f"trunk_route: {fixed} cells fixed", flush=True)

    # Collect what the drawing must keep clear of: supply wires, obstructions, macro shapes
    shapes = Shapes(horizontal)
    via_margin = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia()
                    if via is None and box.getBlockVia() is not None:
                        via = box.getBlockVia()
                    pair = (via.getBottomLayer().getName(), via.getTopLayer().getName()) if via else ()
                    grown = (rect[0] - via_margin, rect[1] - via_margin, rect[2] + via_margin, rect[3] + via_margin)
                    for layer in pair:
                        if layer in CLEARANCE:
                            shapes.add(layer, grown, None, wire="supply")
                elif box.getTechLayer().getName() in CLEARANCE:
                    shapes.add(box.getTechLayer().getName(), rect, None, wire="supply")
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in CLEARANCE:
            shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None, wire=False)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for box in master.getObstructions():
            if box.getTechLayer() is None or box.getTechLayer().getName() not in CLEARANCE:
                continue
            shapes.add(box.getTechLayer().getName(), placed(inst, box), None, wire=False)
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() is not None else None
            for layer, rect in pin_shapes(iterm):
                if layer in CLEARANCE:
                    shapes.add(layer, rect, owner if owner in found else None)

    # Index the cells whose masters have metal above M1 (the scan flops' internal M2), by bins, so that a
    # drop keeps clear of it wherever the cell stands
    cell_metal = {}
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if master.isBlock():
                continue
            boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for box in master.getObstructions()
                     if box.getTechLayer() is not None and box.getTechLayer().getName() in CLEARANCE
                     and box.getTechLayer().getName() != "M1"]
            if boxes:
                cell_metal[master.getName()] = boxes
    cell_bins = defaultdict(set)

    def cell_keys(inst):
        box = inst.getBBox()
        for bx in range(box.xMin() // BIN, box.xMax() // BIN + 1):
            for by in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                yield (bx, by)

    def index_cell(inst, present=True):
        if inst.getMaster().getName() not in cell_metal:
            return
        for key in cell_keys(inst):
            if present:
                cell_bins[key].add(inst.getName())
            else:
                cell_bins[key].discard(inst.getName())

    for inst in block.getInsts():
        index_cell(inst)

    def cell_clash(layer, rect):
        room = CLEARANCE[layer]
        names = set()
        for bx in range((rect[0] - room) // BIN, (rect[2] + room) // BIN + 1):
            for by in range((rect[1] - room) // BIN, (rect[3] + room) // BIN + 1):
                names |= cell_bins.get((bx, by), set())
        for name in names:
            inst = block.findInst(name)
            for box_layer, x0, y0, x1, y1 in cell_metal[inst.getMaster().getName()]:
                if box_layer != layer:
                    continue
                other = placed_rect(inst, (x0, y0, x1, y1))
                if other[0] < rect[2] + room and other[2] > rect[0] - room and other[1] < rect[3] + room \
                        and other[3] > rect[1] - room:
                    return True
        return False

    def segment(layer, x0, y0, x1, y1):
        width = half[layer]
        return (min(x0, x1) - width, min(y0, y1) - width, max(x0, x1) + width, max(y0, y1) + width)

    def via_shapes(pair, x, y):
        result = []
        for box in vias[pair].getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                result.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
        return result

    # Centres of the vias between the trunk layers, the supply's and the trunk's own. The cut spacing
    # table wants about 0.1 um between cuts that are not one and the same.
    cut_centres = defaultdict(list)

    def cut_keys(upper, x, y, reach):
        for bx in range((x - reach) // BIN, (x + reach) // BIN + 1):
            for by in range((y - reach) // BIN, (y + reach) // BIN + 1):
                yield (upper, bx, by)

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if via is not None and via.getTopLayer() is not None:
                    centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                    entry = (*centre, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                    reach = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) // 2
                    for key in set(cut_keys(via.getTopLayer().getName(), *centre, reach)):
                        cut_centres[key].append(entry)

    def add_cut(upper, point):
        cut_centres[(upper, point[0] // BIN, point[1] // BIN)].append((point[0], point[1], None))

    def cut_free(upper, point, owner):
        for key in set(cut_keys(upper, *point, CUT_ROOM)):
            for x, y, box in cut_centres.get(key, ()):
                if box is not None:
                    if box[0] - CUT_ROOM < point[0] < box[2] + CUT_ROOM \
                            and box[1] - CUT_ROOM < point[1] < box[3] + CUT_ROOM:
                        return False
                elif (x, y) != point and abs(x - point[0]) < CUT_ROOM and abs(y - point[1]) < CUT_ROOM:
                    return False
        return True

    def apart(point, taken):
        """Whether a cut between the trunk layers keeps the cut room from the net's own cuts, or coincides."""
        return all(other == point or abs(other[0] - point[0]) >= CUT_ROOM or abs(other[1] - point[1]) >= CUT_ROOM
                   for other in taken)

    def near_tracks(layer, value, reach):
        found_tracks = [t for t in tracks[layer] if abs(t - value) <= reach]
        return sorted(found_tracks, key=lambda t: abs(t - value))

    def free(items, owner):
        return all(not shapes.clash(layer, rect, owner, CLEARANCE[layer]) and not cell_clash(layer, rect)
                   for layer, rect in items)

    def min_area_patch(layer, rects):
        """A patch rectangle when the union of a drop piece's shapes falls short of the minimum area."""
        x0 = min(r[0] for r in rects)
        y0 = min(r[1] for r in rects)
        x1 = max(r[2] for r in rects)
        y1 = max(r[3] for r in rects)
        area = layers[layer].getArea() * units * units
        width = 2 * half[layer]
        if (x1 - x0) * (y1 - y0) >= area and min(x1 - x0, y1 - y0) >= width:
            return None
        length = int(area / width) + 2
        if horizontal[layer]:
            centre = (x0 + x1) // 2
            grow = max(length, x1 - x0)
            return (centre - grow // 2, (y0 + y1) // 2 - half[layer], centre + grow - grow // 2, (y0 + y1) // 2 + half[layer])
        centre = (y0 + y1) // 2
        grow = max(length, y1 - y0)
        return ((x0 + x1) // 2 - half[layer], centre - grow // 2, (x0 + x1) // 2 + half[layer], centre + grow - grow // 2)

    def drops(layer_shapes, top_layer, access_at=()):
        """Candidate pin drops, shortest first: via points from the pin's layer up to top_layer. The
        pin's access points inside a shape come first among equals."""
        results = []
        for pin_layer, rect in layer_shapes:
            if pin_layer not in ORDER:
                continue
            start = ORDER.index(pin_layer)
            stop = ORDER.index(top_layer)
            if start >= stop:
                continue
            upper = ORDER[start + 1]
            # First via inside the pin, or within three pitches of a macro pin's edge, so that the via's pad
            # on the next layer can keep the wide spacing from a block's obstruction beside the pin
            points = []
            if pin_layer == "M1":
                if rect[3] - rect[1] <= rect[2] - rect[0]:
                    continue
                x = (rect[0] + rect[2]) // 2
                for y in tracks[upper]:
                    if rect[1] + 11 <= y <= rect[3] - 11:
                        points.append((x, y, 0))
            else:
                reach = 3 * pitch[pin_layer]
                if horizontal[pin_layer]:
                    y = (rect[1] + rect[3]) // 2
                    for x in tracks[upper]:
                        if rect[0] - reach <= x <= rect[2] + reach:
                            points.append((x, y, max(0, rect[0] - x, x - rect[2])))
                else:
                    x = (rect[0] + rect[2]) // 2
                    for y in tracks[upper]:
                        if rect[1] - reach <= y <= rect[3] + reach:
                            points.append((x, y, max(0, rect[1] - y, y - rect[3])))
            points = [(x, y, 0) for x, y, layer in access_at if layer == pin_layer
                      and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                      and (x, y, 0) not in points] + points
            for x, y, outside in points:
                extend(results, [(pin_layer, x, y)], start + 1, stop, outside)
        results.sort(key=lambda item: item[0])
        return [chain for _, chain in results]

    def extend(results, chain, index, stop, cost):
        if index == stop:
            results.append((cost, chain))
            return
        layer = ORDER[index]
        _, x, y = chain[-1]
        following = ORDER[index + 1]
        # The piece on this layer runs along its direction to a track of the next layer. A piece shorter
        # than the layer's width is left out: the router's reader mislays the layer after one.
        if horizontal[layer]:
            for x_next in near_tracks(following, x, pitch[layer])[:3]:
                if 0 < abs(x_next - x) < 2 * half[layer]:
                    continue
                extend(results, chain + [(layer, x_next, y)], index + 1, stop, cost + abs(x_next - x))
        else:
            for y_next in near_tracks(following, y, pitch[layer])[:3]:
                if 0 < abs(y_next - y) < 2 * half[layer]:
                    continue
                extend(results, chain + [(layer, x, y_next)], index + 1, stop, cost + abs(y_next - y))

    def drop_geometry(chain):
        """Metal of a drop: the via at each chain point into the next layer, and the pieces between."""
        items = []
        pieces = []
        for index, (layer, x, y) in enumerate(chain):
            upper = ORDER[ORDER.index(layer) + 1]
            items += [(name, rect) for name, rect in via_shapes((layer, upper), x, y) if index > 0 or name == upper]
            if index + 1 < len(chain):
                _, x_next, y_next = chain[index + 1]
                piece = [segment(upper, x, y, x_next, y_next)]
                piece += [rect for name, rect in via_shapes((layer, upper), x, y) if name == upper]
                piece += [rect for name, rect in via_shapes((upper, ORDER[ORDER.index(upper) + 1]), x_next, y_next)
                          if name == upper]
                items.append((upper, piece[0]))
                patch = min_area_patch(upper, piece)
                if patch is not None:
                    items.append((upper, patch))
                    pieces.append((upper, patch))
        return items, pieces

    bus_layer, riser_layer = TRUNK
    top_layer = bus_layer
    obstructions = 0

    quiet_tracks = [True]

    def quiet(layer, low, high, position, owner):
        """The neighbouring tracks of a long wire on a track are free of foreign wire, away from its ends."""
        if not quiet_tracks[0]:
            return True
        low, high = min(low, high) + QUIET_END, max(low, high) - QUIET_END
        if high - low < QUIET_LENGTH:
            return True
        for side in (-pitch[layer], pitch[layer]):
            if horizontal[layer]:
                rect = segment(layer, low, position + side, high, position + side)
            else:
                rect = segment(layer, position + side, low, position + side, high)
            if shapes.clash(layer, rect, owner, 0, wires_only=True):
                return False
        return True

    # A net's quiet tracks are blocked once all its own shapes are recorded, so that no blockage lands
    # on a track that one of its other risers or runs takes
    held_neighbours = []

    def block_neighbours(*args):
        held_neighbours.append(args)

    def flush_neighbours():
        for args in held_neighbours:
            block_neighbours_now(*args)
        held_neighbours.clear()

    def block_neighbours_now(layer, low, high, position):
        nonlocal obstructions
        if not quiet_tracks[0]:
            return
        low, high = min(low, high) + QUIET_END, max(low, high) - QUIET_END
        if high - low < QUIET_LENGTH:
            return
        for side in (-pitch[layer], pitch[layer]):
            if horizontal[layer]:
                rect = (low - half[layer], position + side - half[layer], high + half[layer], position + side + half[layer])
            else:
                rect = (position + side - half[layer], low - half[layer], position + side + half[layer], high + half[layer])
            if shapes.clash(layer, rect, None, -1):
                continue
            odb.dbObstruction_create(block, layers[layer], *rect)
            shapes.add(layer, rect, None, wire=False)
            obstructions += 1

    def wire_free(layer, rect, owner):
        return not shapes.clash(layer, rect, owner, CLEARANCE[layer])

    # The bus runs on the lower trunk layer and the risers on the upper one. Positions are kept in the
    # bus's frame: u along the bus, v across it (its track).
    def real(u, v):
        return (u, v) if horizontal[bus_layer] else (v, u)

    def frame(x, y):
        return (x, y) if horizontal[bus_layer] else (y, x)

    pair = tuple(sorted((bus_layer, riser_layer), key=ORDER.index))
    riser_tracks = set(tracks[riser_layer])
    # Tops of pins on the riser layer, whose riser starts at the pin itself with no via below it
    riser_tops = set()

    def candidate_tops(term, term_shapes, name):
        """(chain, items, patches, top point, pin piece, escape) for each way down to the pin, best first.
        The escape is the riser track that a short jog on the bus layer reaches from the drop, and its
        jog and via are part of the items, so that they are reserved with the drop."""
        result = []
        drawn = []
        points = access_points(term)
        owner = drop_owner(name, term)

        # A pin on a riser track needs no drop
        for layer, rect in term_shapes:
            top = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
            if layer == riser_layer and frame(*top)[0] in riser_tracks and free([(layer, rect)], owner):
                riser_tops.add(top)
                result.append(([], [(layer, rect)], [], top, None, frame(*top)[0]))

        # Metal on the bus layer inside a pin is the pin's own. A partition's pin lies under the partition's
        # obstruction, so a via that lands on it is checked on the upper layer only.
        landing = [rect for layer, rect in term_shapes if layer == bus_layer]

        def outside_pin(items):
            return [(layer, rect) for layer, rect in items if layer != bus_layer or not any(
                pin[0] <= rect[0] and rect[2] <= pin[2] and pin[1] <= rect[1] and rect[3] <= pin[3] for pin in landing)]

        for layer, rect in term_shapes:
            if layer == bus_layer:
                drawn.append(([], [], [], ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2), None))
        for chain in drops(term_shapes, bus_layer, points or ()):
            items, patches = drop_geometry(chain)
            pin_layer, x, y = chain[0]
            pin_piece = None
            for layer, rect in term_shapes:
                if layer != pin_layer or pin_layer == "M1":
                    continue
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                    break
                inner_x = min(max(x, rect[0] + half[layer]), rect[2] - half[layer])
                inner_y = min(max(y, rect[1] + half[layer]), rect[3] - half[layer])
                pin_piece = (inner_x, inner_y)
                break
            _, top_x, top_y = chain[-1]
            drawn.append((chain, items, patches, (top_x, top_y), pin_piece))
        if points is not None and use_access[0]:
            cells_with_access = {cell_of(point) for point in points}
            drawn = [entry for entry in drawn if cell_of(touch_point(entry[0], entry[3], entry[4]))
                     in cells_with_access]
        for chain, items, patches, top, pin_piece in drawn:
            if not free(items + patches, owner) or not cuts_apart(owner, chain):
                continue
            u, v = frame(*top)
            for riser_u in near_tracks(riser_layer, u, 2 * units)[:12]:
                if 0 < abs(riser_u - u) < 2 * half[bus_layer]:
                    continue
                jog = [(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)))]
                jog += via_shapes(pair, *real(riser_u, v))
                rects = [rect for layer, rect in jog if layer == bus_layer]
                if chain:
                    layer, cx, cy = chain[-1]
                    rects += [rect for layer_name, rect in via_shapes((layer, bus_layer), cx, cy)
                              if layer_name == bus_layer]
                else:
                    rects += [pin for pin in landing if pin[0] <= top[0] <= pin[2] and pin[1] <= top[1] <= pin[3]]
                patch = min_area_patch(bus_layer, rects)
                extra = [(bus_layer, patch)] if patch is not None else []
                if free(outside_pin(jog + extra), owner):
                    result.append((chain, items + jog, patches + extra, top, pin_piece, riser_u))
                    break
        return result

    def drop_owner(name, term):
        """The owner of a pin's drop, so that it keeps the spacing from the drops of the net's other pins."""
        return None if name is None else (name, term_name(term))

    # Cuts of the reserved drops, by net and pin, as (metal layer below the cut, x, y)
    drop_cuts = defaultdict(dict)

    def hold_drop(owner, top):
        """Record a pin's drop as occupied: its metal, and its cuts for the net's other drops."""
        for layer, rect in top[1] + top[2]:
            shapes.add(layer, rect, owner)
        if owner is not None:
            drop_cuts[owner[0]][owner[1]] = list(top[0])

    def release_drop(owner, top):
        for layer, rect in top[1] + top[2]:
            shapes.remove(layer, rect, owner)
        if owner is not None:
            drop_cuts[owner[0]].pop(owner[1], None)

    def cuts_apart(owner, chain):
        """Whether a drop's cuts coincide with, or keep the room from, the cuts of the net's other drops."""
        if owner is None:
            return True
        for key, cuts in drop_cuts[owner[0]].items():
            if key == owner[1]:
                continue
            for layer, x, y in chain:
                room = DROP_CUT_ROOM[layer]
                for other_layer, other_x, other_y in cuts:
                    if other_layer == layer and (x, y) != (other_x, other_y) \
                            and abs(x - other_x) < room and abs(y - other_y) < room:
                        return False
        return True

    def touch_point(chain, top, pin_piece):
        """Where a drop's wire meets its pin: the pin piece's end, the first via, or the top itself."""
        if pin_piece is not None:
            return pin_piece
        if chain:
            return chain[0][1:]
        return top

    def top_via(plan):
        """The drop's last via onto the bus layer, as shapes on that layer."""
        if not plan["chain"]:
            return []
        layer, x, y = plan["chain"][-1]
        return [rect for name, rect in via_shapes((layer, bus_layer), x, y) if name == bus_layer]

    def with_patches(plan, owner):
        """Add minimum-area patches for short riser and jog pieces on the trunk layers."""
        patches = list(plan["patches"])
        if plan["riser"] is not None:
            riser_u, v, bus_v = plan["riser"]
            rects = [segment(riser_layer, *real(riser_u, v), *real(riser_u, bus_v))]
            for point in (real(riser_u, v), real(riser_u, bus_v)):
                rects += [rect for layer, rect in via_shapes(pair, *point) if layer == riser_layer]
            patch = min_area_patch(riser_layer, rects)
            if patch is not None:
                patches.append((riser_layer, patch))
        for layer, rect in patches[len(plan["patches"]):]:
            if not wire_free(layer, rect, owner):
                return None
        plan["patches"] = patches
        return plan

    def plan_pin(name, tops, bus_v, taken=()):
        for top in tops:
            plan = plan_route(name, top, bus_v, taken=taken)
            if plan is not None:
                plan = with_patches(plan, name)
            if plan is not None:
                return plan
        return None

    def plan_route(name, top, bus_v, why=None, taken=()):
        """A way from a pin to the bus track that is free of foreign shapes, or None."""
        chain, items, patches, (x, y), pin_piece, riser_u = top
        u, v = frame(x, y)
        on_riser = (x, y) in riser_tops
        plan = {"chain": chain, "items": items, "patches": patches, "top": (x, y), "pin_piece": pin_piece,
                "riser": None, "bus_u": u, "on_riser": on_riser}
        if v == bus_v and not on_riser:
            # The reserved jog is not drawn
            plan["items"] = [item for item in items if item not in
                             [(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)))] + via_shapes(pair, *real(riser_u, v))]
            plan["patches"] = [item for item in patches if item[0] != bus_layer]
            return plan
        reserved_jog = [(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)))] + via_shapes(pair, *real(riser_u, v))
        drop_items = [item for item in items if item not in reserved_jog]
        drop_patches = [item for item in patches if item[0] != bus_layer]
        # The reserved riser track first, then others reached by a longer jog along the bus layer
        options = [riser_u] + [t for t in near_tracks(riser_layer, u, 3 * units)[:40] if t != riser_u]
        if on_riser:
            options = [riser_u]
        for option in options:
            if 0 < abs(option - u) < 2 * half[bus_layer]:
                continue
            jog = [(bus_layer, segment(bus_layer, *real(u, v), *real(option, v)))] + via_shapes(pair, *real(option, v))
            extra = []
            if option != riser_u:
                if not free(jog, name):
                    if why is not None:
                        why["jog"] += 1
                        for layer, rect in jog:
                            for key in shapes.keys(layer, rect):
                                for other, owner, wire in shapes.bins.get(key, ()):
                                    if owner != name and other[0] < rect[2] + 45 and other[2] > rect[0] - 45 \
                                            and other[1] < rect[3] + 45 and other[3] > rect[1] - 45:
                                        why[(layer, owner if owner else str(wire))] += 1
                    continue
                rects = [rect for layer, rect in jog if layer == bus_layer] + top_via(plan)
                patch = min_area_patch(bus_layer, rects)
                if patch is not None:
                    extra = [(bus_layer, patch)]
                    if not free(extra, name):
                        continue
            # A riser shorter than the cut room would put its two vias too close together
            if abs(bus_v - v) < CUT_ROOM:
                continue
            rect = segment(riser_layer, *real(option, v), *real(option, bus_v))
            if not wire_free(riser_layer, rect, name):
                if why is not None:
                    why["riser"] += 1
                continue
            if not quiet(riser_layer, v, bus_v, option, name):
                if why is not None:
                    why["quiet"] += 1
                continue
            cuts = [real(option, bus_v)] if on_riser else [real(option, bus_v), real(option, v)]
            if not free(via_shapes(pair, *real(option, bus_v)), name) \
                    or not all(cut_free(riser_layer, cut, name) and apart(cut, taken) for cut in cuts):
                if why is not None:
                    why["ends"] += 1
                continue
            if option != riser_u:
                plan["items"] = drop_items + jog
                plan["patches"] = drop_patches + extra
            plan["riser"] = (option, v, bus_v)
            plan["bus_u"] = option
            return plan
        return None

    def commit(name, plans, bus_v, low, high):
        """Record the drawing as occupied, block the quiet tracks and encode the fixed wire."""
        for plan in plans:
            for layer, rect in plan["items"] + plan["patches"]:
                shapes.add(layer, rect, name)
            if plan["riser"] is not None:
                riser_u, v, _ = plan["riser"]
                u, _ = frame(*plan["top"])
                ends = [real(riser_u, bus_v)]
                if not plan["on_riser"]:
                    shapes.add(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)), name)
                    ends.append(real(riser_u, v))
                shapes.add(riser_layer, segment(riser_layer, *real(riser_u, v), *real(riser_u, bus_v)), name)
                for point in ends:
                    for layer, rect in via_shapes(pair, *point):
                        shapes.add(layer, rect, name)
                    add_cut(riser_layer, point)
                block_neighbours(riser_layer, v, bus_v, riser_u)
        shapes.add(bus_layer, segment(bus_layer, *real(low, bus_v), *real(high, bus_v)), name)
        block_neighbours(bus_layer, low, high, bus_v)

        bus_points = [real(u, bus_v) for u in sorted({plan["bus_u"] for plan in plans})]
        junction_vias = []
        pin_paths = []
        patches = []
        for plan in plans:
            plan["bus_layer"] = bus_layer
            steps = [(riser_layer, *plan["top"])] if plan["on_riser"] else pin_steps(plan)
            if plan["riser"] is not None:
                riser_u, v, _ = plan["riser"]
                if not plan["on_riser"]:
                    steps += [("point", *real(riser_u, v)), ("via", riser_layer)]
                steps.append(("point", *real(riser_u, bus_v)))
                if (real(riser_u, bus_v), riser_layer) not in junction_vias:
                    junction_vias.append((real(riser_u, bus_v), riser_layer))
            pin_paths.append((plan["term"], steps))
            patches += plan["patches"]
        flush_neighbours()
        encode(block, layers, name, bus_layer, bus_points, junction_vias, pin_paths, patches)

    # Reserve one pin drop for every pin of the trunk before any bus or riser is drawn, so that no long
    # wire passes over a pin that still needs its way up. A cell whose pins find no free drop, such as
    # one between a strap pair, is moved a few sites along its row to the nearest gap that frees them.
    chosen = {}

    def reserve(terms):
        """Reserve a drop for each (term, net, shapes), trying later candidates of earlier pins when a
        later pin is left without one; on failure undo and return False."""
        if not terms:
            return True
        term, name, term_shapes = terms[0]
        tops = candidate_tops(term, term_shapes, name)
        owner = drop_owner(name, term)
        for top in tops[:12]:
            hold_drop(owner, top)
            chosen[term_name(term)] = top
            if reserve(terms[1:]):
                return True
            release_drop(owner, top)
            del chosen[term_name(term)]
        return False

    cells = {}
    ports = []
    for name in names:
        net = block.findNet(name)
        for iterm in net.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                cells.setdefault(iterm.getInst().getName(), []).append((iterm, name))
        ports += [(bterm, name, bterm_shapes(bterm)) for bterm in net.getBTerms()]
    for port in ports:
        reserve([port])

    rows = defaultdict(list)
    for row in block.getRows():
        rows[row.getOrigin()[1]].append(row)
    occupied = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isCore() or inst.getMaster().isBlock():
            box = inst.getBBox()
            occupied[box.yMin()].append((box.xMin(), box.xMax(), inst.getName(), is_padded(inst.getMaster())))
    by_master = defaultdict(list)
    for inst in block.getInsts():
        by_master[inst.getMaster().getName()].append(inst)

    # In a partition, a register that serves a port stays within the plan's 10 um of that port, or no
    # farther than it stood: a trunk move took trim_value[239]'s register to 10.6 um on dac-final-8. The
    # top's ports have no such rule, and held by them, the top's dac_cmd_arg[52] and [54] registers found
    # no place on top-final-8's clock tree, so that their leaf net went undrawn
    port_reach = PORT_REACH_UM * units
    port_rule = LEVEL in PORT_RULE_LEVELS

    def port_points(inst):
        """Ports that the register drives, or whose input reaches its D pin, through at most four cells of
        logic (buffers count as wire), as the floorplan check traces them"""
        if not inst.getMaster().getName().startswith(("SDF", "DFF")):
            return []
        points = []

        def trace(net, forward, depth, hops):
            if net is None or depth > 4 or hops > 40 or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                return
            for bterm in net.getBTerms():
                if bterm.getName() not in ("clk", "scan_en", "test_mode"):
                    box = bterm.getBBox()
                    points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            for iterm in net.getITerms():
                if iterm.isOutputSignal() == forward:
                    continue
                master = iterm.getInst().getMaster().getName()
                if master.startswith(("SDF", "DFF", "ICG")):
                    continue
                step = 0 if master.startswith(("BUF", "HB")) else 1
                for pin in iterm.getInst().getITerms():
                    if pin.isOutputSignal() == forward:
                        trace(pin.getNet(), forward, depth + step, hops + 1)

        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                trace(iterm.getNet(), True, 0, 0)
            elif name == "D":
                trace(iterm.getNet(), False, 0, 0)
        return points

    def within_reach(points, origin, x, y):
        if not port_rule:
            return True
        for px, py in points:
            allowed = max(port_reach, math.hypot(origin[0] - px, origin[1] - py))
            if math.hypot(x - px, y - py) > allowed:
                return False
        return True

    def place_cell(inst_name, rows_reach=6, sites_reach=160):
        """Reserve the drops of a cell's trunk pins where it stands, or move it to the nearest place that
        frees them, within rows_reach rows and sites_reach sites; False when no place does."""
        inst = block.findInst(inst_name)
        pins = cells[inst_name]
        if reserve([(iterm, name, pin_shapes(iterm)) for iterm, name in pins]):
            return True
        box = inst.getBBox()
        if not rows.get(box.yMin()) or inst.getMaster().isBlock():
            return False
        padded = is_padded(inst.getMaster())
        width = box.xMax() - box.xMin()
        origin = inst.getLocation()
        orient = inst.getOrient()
        height = box.yMax() - box.yMin()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        ports_served = port_points(inst)
        placed_at = None
        for row_step in sorted(range(-rows_reach, rows_reach + 1), key=lambda step: (abs(step), step > 0)):
            row_y = box.yMin() + row_step * height
            if not rows.get(row_y):
                continue
            site = rows[row_y][0].getSite().getWidth()
            neighbours = [item for item in occupied[row_y] if item[2] != inst_name]
            for step in sorted(range(-sites_reach, sites_reach + 1), key=abs):
                x = origin[0] + step * site
                row = next((row for row in rows[row_y] if row.getBBox().xMin() <= x
                            and x + width <= row.getBBox().xMax()), None)
                if (row_step == 0 and step == 0) or row is None:
                    continue
                if ports_served and not within_reach(ports_served, origin, x, row_y):
                    continue
                # Padded neighbours keep a site each, so two padded cells stand two sites apart
                if any(low < x + width + site * (padded + other_padded)
                       and high > x - site * (padded + other_padded)
                       for low, high, _, other_padded in neighbours):
                    continue
                index_cell(inst, False)
                inst.setOrient(row.getOrient())
                inst.setLocation(x, row_y)
                index_cell(inst)
                result = reserve([(iterm, name, pin_shapes(iterm)) for iterm, name in pins])
                if result:
                    placed_at = (x, row_y)
                    break
            if placed_at is not None:
                break
        if placed_at is None:
            index_cell(inst, False)
            inst.setOrient(orient)
            inst.setLocation(*origin)
            index_cell(inst)
            # Trade places with a nearby cell of the same master that is not on the trunk
            partners = [other for other in by_master[inst.getMaster().getName()]
                        if other.getName() not in cells and other.getPlacementStatus() == "PLACED"
                        and abs(other.getLocation()[1] - origin[1]) <= 3 * height
                        and abs(other.getLocation()[0] - origin[0]) <= 40 * units
                        and within_reach(ports_served, origin, *other.getLocation())]
            partners.sort(key=lambda other: abs(other.getLocation()[0] - origin[0])
                          + abs(other.getLocation()[1] - origin[1]))
            for other in partners:
                other_origin, other_orient = other.getLocation(), other.getOrient()
                index_cell(inst, False)
                index_cell(other, False)
                inst.setOrient(other_orient)
                inst.setLocation(*other_origin)
                other.setOrient(orient)
                other.setLocation(*origin)
                index_cell(inst)
                index_cell(other)
                if reserve([(iterm, name, pin_shapes(iterm)) for iterm, name in pins]):
                    placed_at = tuple(other_origin)
                    print(f"trunk_route: {inst_name} traded places with {other.getName()}", flush=True)
                    break
                index_cell(inst, False)
                index_cell(other, False)
                other.setOrient(other_orient)
                other.setLocation(*other_origin)
                inst.setOrient(orient)
                inst.setLocation(*origin)
                index_cell(inst)
                index_cell(other)
        inst.setPlacementStatus(status)
        if placed_at is None:
            return False
        occupied[box.yMin()] = [item for item in occupied[box.yMin()] if item[2] != inst_name]
        occupied[placed_at[1]].append((placed_at[0], placed_at[0] + width, inst_name, padded))
        print(f"trunk_route: {inst_name} moved {(placed_at[0] - origin[0]) / units:+.3f} "
              f"{(placed_at[1] - origin[1]) / units:+.3f} um", flush=True)
        return True

    moved = 0
    unplaced = []
    for inst_name in sorted(cells):
        origin = block.findInst(inst_name).getLocation()
        if not place_cell(inst_name):
            use_access[0] = False
            relocated = place_cell(inst_name)
            use_access[0] = True
            if relocated:
                print(f"trunk_route: {inst_name} placed with drops outside its pins' access cells", flush=True)
            else:
                # A pin whose drops reach the trunk layers only from some rows, such as the M2 clock pin of
                # u_solver's clock gate on top-final-9's tree, may find its place farther off
                for wide_access in (True, False):
                    use_access[0] = wide_access
                    relocated = place_cell(inst_name, 12, 320)
                    use_access[0] = True
                    if relocated:
                        print(f"trunk_route: {inst_name} placed within 12 rows and 320 sites", flush=True)
                        break
                else:
                    unplaced.append(inst_name)
        elif block.findInst(inst_name).getLocation() != origin:
            moved += 1
    print(f"trunk_route: {moved} trunk cells moved to free their pin drops", flush=True)
    for inst_name in unplaced:
        print(f"trunk_route: no gap frees the pins of {inst_name}", flush=True)
        if os.environ.get("TRUNK_DEBUG"):
            for iterm, name in cells[inst_name]:
                for top in candidate_tops(iterm, pin_shapes(iterm), None)[:4]:
                    hits = []
                    for layer, rect in top[1] + top[2]:
                        for key in shapes.keys(layer, rect):
                            for other, owner, wire in shapes.bins.get(key, ()):
                                if owner != name and other[0] < rect[2] + 45 and other[2] > rect[0] - 45 \
                                        and other[1] < rect[3] + 45 and other[3] > rect[1] - 45:
                                    hits.append((layer, owner, wire, other))
                    print(f"    {top[0]} blocked by {hits[:3]}", flush=True)

    # Pin access again on the moved placement. A cell that moved into a class that the first run had no
    # instance of gets its access points now, and a drop that misses its pin's access cells is chosen
    # again where the pin stands.
    access.clear()
    access.update(access_table())
    redone, missed = 0, []
    for inst_name in sorted(cells):
        for iterm, name in cells[inst_name]:
            key = term_name(iterm)
            top = chosen.get(key)
            points = access_points(iterm)
            if top is None or points is None:
                continue
            if cell_of(touch_point(top[0], top[3], top[4])) in {cell_of(point) for point in points}:
                continue
            release_drop(drop_owner(name, iterm), top)
            tops = candidate_tops(iterm, pin_shapes(iterm), name)
            if tops:
                top = tops[0]
                chosen[key] = top
                redone += 1
            else:
                missed.append(inst_name)
            hold_drop(drop_owner(name, iterm), top)
    # A cell whose pin finds no such drop where it stands moves again
    left = []
    for inst_name in sorted(set(missed)):
        before = {}
        for iterm, name in cells[inst_name]:
            top = chosen.pop(term_name(iterm), None)
            if top is not None:
                before[term_name(iterm)] = (top, drop_owner(name, iterm))
                release_drop(drop_owner(name, iterm), top)
        if place_cell(inst_name):
            moved += 1
            continue
        left.append(inst_name)
        for key, (top, owner) in before.items():
            chosen[key] = top
            hold_drop(owner, top)
    print(f"trunk_route: {redone} drops chosen again at their pins' access points, {len(set(missed)) - len(left)} "
          f"cells moved again, {len(left)} left: {' '.join(left)}", flush=True)

    reserved = {}
    for name in names:
        net = block.findNet(name)
        terms = [term for term in net.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        terms += list(net.getBTerms())
        reserved[name] = [(term, [chosen[term_name(term)]] if term_name(term) in chosen else []) for term in terms]

    def draw(name, beyond=False):
        """Draw one net on the first bus track near its pins' middle that serves every pin. With beyond, the
        rest of the tracks between its outermost pins are tried instead. That serves pins on both sides of a
        partition's corner, where every bus near the middle crosses the partition."""
        options = reserved[name]
        missing = [term for term, tops in options if not tops]
        if missing:
            print(f"trunk_route: {name}: no pin drop at {term_name(missing[0])}", flush=True)
            return None
        across = sorted(frame(*tops[0][3])[1] for _, tops in options)
        middle = across[len(across) // 2]
        bus_tracks = near_tracks(bus_layer, middle, 40 * units)[:600]
        if beyond:
            nearest = set(bus_tracks)
            bus_tracks = [track for track in near_tracks(bus_layer, middle, max(middle - across[0], across[-1] - middle))
                          if across[0] <= track <= across[-1] and track not in nearest]
        for bus_y in bus_tracks:
            plans = []
            taken = []
            for term, tops in options:
                plan = plan_pin(name, tops, bus_y, taken)
                if plan is None:
                    break
                plan["term"] = term
                plans.append(plan)
                if plan["riser"] is not None:
                    taken += [real(plan["riser"][0], plan["riser"][1]), real(plan["riser"][0], bus_y)]
            if len(plans) < len(options):
                continue
            low = min(plan["bus_u"] for plan in plans)
            high = max(plan["bus_u"] for plan in plans)
            rect = segment(bus_layer, *real(low, bus_y), *real(high, bus_y))
            if not wire_free(bus_layer, rect, name) or not quiet(bus_layer, low, high, bus_y, name):
                continue
            commit(name, plans, bus_y, low, high)
            return (bus_y, low, high, plans)
        if os.environ.get("TRUNK_DEBUG"):
            for bus_y in near_tracks(bus_layer, middle, 15 * units)[:6]:
                for term, tops in options:
                    if plan_pin(name, tops, bus_y) is None:
                        why = defaultdict(int)
                        plan_route(name, tops[0], bus_y, why)
                        print(f"  bus {bus_y}: {term_name(term)} at {tops[0][3]}: {dict(why)}", flush=True)
        if beyond:
            print(f"trunk_route: {name}: no free bus track from {across[0] / units:.3f} to {across[-1] / units:.3f} um",
                  flush=True)
        else:
            print(f"trunk_route: {name}: no free bus track near {middle / units:.3f} um", flush=True)
        return None

    alternatives = {}

    def straight_plan(name, term, tops, bus_v, _, taken, end_of):
        """A pin's straight run along the lower layer to a bus on the upper one, from its reserved drop or,
        where that run's cut would crowd one of the net's own, from another drop of the same pin."""
        key = term_name(term)
        candidates = [tops[0]]
        for attempt in range(2):
            for top in candidates:
                chain, items, patches, (x, y), pin_piece, riser_u = top
                end = end_of(top)
                if not apart(end, taken):
                    continue
                escape = [(bus_layer, segment(bus_layer, *real(*frame(x, y)), *real(riser_u, frame(x, y)[1])))]
                escape += via_shapes(pair, *real(riser_u, frame(x, y)[1]))
                drop_items = [item for item in items if item not in escape]
                drop_patches = [item for item in patches if item[0] != bus_layer]
                rect = segment(bus_layer, x, y, *end)
                if not wire_free(bus_layer, rect, name) or not free(via_shapes(pair, *end), name) \
                        or not cut_free(riser_layer, end, name):
                    continue
                u, v = frame(x, y)
                along = frame(*end)[0]
                if not quiet(bus_layer, u, along, v, name):
                    continue
                rects = [rect] + [box for layer, box in via_shapes(pair, *end) if layer == bus_layer]
                if chain:
                    layer, cx, cy = chain[-1]
                    rects += [box for name_, box in via_shapes((layer, bus_layer), cx, cy) if name_ == bus_layer]
                patch = min_area_patch(bus_layer, rects)
                if patch is not None:
                    if not wire_free(bus_layer, patch, name):
                        continue
                    drop_patches = drop_patches + [(bus_layer, patch)]
                return {"term": term, "chain": chain, "items": drop_items, "patches": drop_patches,
                        "top": (x, y), "pin_piece": pin_piece, "end": end, "drop": top}
            if attempt == 0:
                # Only a crowded cut calls for another drop
                if apart(end_of(tops[0]), taken):
                    return None
                if key not in alternatives:
                    term_shapes = pin_shapes(term) if isinstance(term, odb.dbITerm) else bterm_shapes(term)
                    alternatives[key] = [top for top in candidate_tops(term, term_shapes, name)
                                         if top[3] != tops[0][3]][:8]
                candidates = alternatives[key]
        return None

    def keep_drops(name, plans):
        """Reserve for the final checks the drops that the drawn plans took in place of the first ones."""
        for plan in plans:
            if "drop" not in plan:
                continue
            reserved[name] = [(term, [plan["drop"]] if term_name(term) == term_name(plan["term"]) else tops)
                              for term, tops in reserved[name]]

    def draw_upper(name):
        """Draw one net with its bus on the upper trunk layer, each drop's top running straight along
        the lower layer to it. This serves nets whose pins spread across the lower layer's direction."""
        options = reserved[name]
        # A pin on the riser layer has no run along the lower layer, so only a bus on the lower layer serves it
        if any(not tops or tops[0][3] in riser_tops for _, tops in options):
            return None
        along_lower = horizontal[bus_layer]

        def end_point(x, y, bus_v):
            return (bus_v, y) if along_lower else (x, bus_v)

        across = sorted((tops[0][3][0] if along_lower else tops[0][3][1]) for _, tops in options)
        middle = across[len(across) // 2]
        for bus_v in near_tracks(riser_layer, middle, 40 * units)[:600]:
            plans = []
            taken = []
            for term, tops in options:
                plan = straight_plan(name, term, tops, bus_v, end_point(*tops[0][3], bus_v), taken,
                                     lambda top: end_point(*top[3], bus_v))
                if plan is None:
                    break
                plans.append(plan)
                taken.append(plan["end"])
            if len(plans) < len(options):
                continue
            positions = sorted({(plan["end"][1] if along_lower else plan["end"][0]) for plan in plans})
            low, high = positions[0], positions[-1]
            bus = segment(riser_layer, *((bus_v, low) if along_lower else (low, bus_v)),
                          *((bus_v, high) if along_lower else (high, bus_v)))
            if not wire_free(riser_layer, bus, name) or not quiet(riser_layer, low, high, bus_v, name):
                continue

            # Record and encode
            keep_drops(name, plans)
            for plan in plans:
                for layer, rect in plan["items"] + plan["patches"]:
                    shapes.add(layer, rect, name)
                shapes.add(bus_layer, segment(bus_layer, *plan["top"], *plan["end"]), name)
                for layer, rect in via_shapes(pair, *plan["end"]):
                    shapes.add(layer, rect, name)
                add_cut(riser_layer, plan["end"])
                block_neighbours(bus_layer, plan["top"][0] if along_lower else plan["top"][1],
                                 plan["end"][0] if along_lower else plan["end"][1],
                                 plan["top"][1] if along_lower else plan["top"][0])
            shapes.add(riser_layer, bus, name)
            block_neighbours(riser_layer, low, high, bus_v)
            bus_points = [((bus_v, position) if along_lower else (position, bus_v)) for position in positions]
            pin_paths = []
            patches = []
            for plan in plans:
                plan["bus_layer"] = bus_layer
                steps = pin_steps(plan) + [("point", *plan["end"]), ("via", riser_layer)]
                pin_paths.append((plan["term"], steps))
                patches += plan["patches"]
            flush_neighbours()
            encode(block, layers, name, riser_layer, bus_points, [], pin_paths, patches)
            length = high - low + sum(abs(plan["end"][0] - plan["top"][0]) + abs(plan["end"][1] - plan["top"][1])
                                      for plan in plans)
            return (bus_v, low, high, length)
        print(f"trunk_route: {name}: no free bus track on {riser_layer} near {middle / units:.3f} um", flush=True)
        return None

    def draw_l(name):
        """Draw one net as an L of two buses joined by a via: one on the lower trunk layer, which the pins
        near the driver reach by risers, and one on the upper layer, which the other pins reach straight
        along the lower layer. This serves nets whose pins neither bus alone reaches."""
        options = reserved[name]
        # A pin on the riser layer has no run along the lower layer, so only a bus on the lower layer serves it
        if any(not tops or tops[0][3] in riser_tops for _, tops in options):
            return None
        along_lower = horizontal[bus_layer]
        driver = next((tops[0][3] for term, tops in options
                       if isinstance(term, odb.dbITerm) and term.isOutputSignal()), options[0][1][0][3])
        far_point = max((tops[0][3] for _, tops in options),
                        key=lambda point: abs(point[0] - driver[0]) + abs(point[1] - driver[1]))
        lower_near = frame(*driver)[1]
        upper_near = frame(*far_point)[0]
        spacing = 2 * pitch[riser_layer]
        for lower_v in near_tracks(bus_layer, lower_near, 10 * units)[:80]:
            for upper_v in near_tracks(riser_layer, upper_near, 20 * units)[:60]:
                corner = real(upper_v, lower_v)
                if not free(via_shapes(pair, *corner), name) or not cut_free(riser_layer, corner, name):
                    continue
                lower_plans, upper_plans = [], []
                taken = [corner]
                for term, tops in options:
                    plan = plan_pin(name, tops, lower_v, taken)
                    if plan is not None and (plan["riser"] is None or plan["riser"][0] == upper_v
                                             or abs(plan["riser"][0] - upper_v) > spacing):
                        plan["term"] = term
                        lower_plans.append(plan)
                        if plan["riser"] is not None:
                            taken += [real(plan["riser"][0], plan["riser"][1]), real(plan["riser"][0], lower_v)]
                        continue
                    chain, items, patches, (x, y), pin_piece, riser_u = tops[0]
                    u, v = frame(x, y)
                    if abs(v - lower_v) <= spacing:
                        break
                    escape = [(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)))]
                    escape += via_shapes(pair, *real(riser_u, v))
                    end = real(upper_v, v)
                    rect = segment(bus_layer, x, y, *end)
                    if not wire_free(bus_layer, rect, name) or not free(via_shapes(pair, *end), name) \
                            or not cut_free(riser_layer, end, name) or not quiet(bus_layer, u, upper_v, v, name) \
                            or not apart(end, taken):
                        break
                    taken.append(end)
                    drop_patches = [item for item in patches if item[0] != bus_layer]
                    rects = [rect] + [box for layer, box in via_shapes(pair, *end) if layer == bus_layer]
                    if chain:
                        layer, cx, cy = chain[-1]
                        rects += [box for name_, box in via_shapes((layer, bus_layer), cx, cy) if name_ == bus_layer]
                    patch = min_area_patch(bus_layer, rects)
                    if patch is not None:
                        if not wire_free(bus_layer, patch, name):
                            break
                        drop_patches = drop_patches + [(bus_layer, patch)]
                    upper_plans.append({"term": term, "chain": chain, "items": [i for i in items if i not in escape],
                                        "patches": drop_patches, "top": (x, y), "pin_piece": pin_piece,
                                        "end": end})
                if len(lower_plans) + len(upper_plans) < len(options) or not upper_plans or not lower_plans:
                    continue
                lower_us = sorted({plan["bus_u"] for plan in lower_plans} | {upper_v})
                lower_rect = segment(bus_layer, *real(lower_us[0], lower_v), *real(lower_us[-1], lower_v))
                if not wire_free(bus_layer, lower_rect, name) \
                        or not quiet(bus_layer, lower_us[0], lower_us[-1], lower_v, name):
                    continue
                upper_vs = sorted({frame(*plan["end"])[1] for plan in upper_plans} | {lower_v})
                upper_rect = segment(riser_layer, *real(upper_v, upper_vs[0]), *real(upper_v, upper_vs[-1]))
                if not wire_free(riser_layer, upper_rect, name) \
                        or not quiet(riser_layer, upper_vs[0], upper_vs[-1], upper_v, name):
                    continue

                # Record the lower bus with its risers, the corner via, the straight runs and the upper bus
                for plan in lower_plans:
                    for layer, rect in plan["items"] + plan["patches"]:
                        shapes.add(layer, rect, name)
                    if plan["riser"] is not None:
                        riser_u, v, _ = plan["riser"]
                        u, _ = frame(*plan["top"])
                        shapes.add(bus_layer, segment(bus_layer, *real(u, v), *real(riser_u, v)), name)
                        shapes.add(riser_layer, segment(riser_layer, *real(riser_u, v), *real(riser_u, lower_v)), name)
                        for point in (real(riser_u, v), real(riser_u, lower_v)):
                            for layer, rect in via_shapes(pair, *point):
                                shapes.add(layer, rect, name)
                            add_cut(riser_layer, point)
                        block_neighbours(riser_layer, v, lower_v, riser_u)
                for layer, rect in via_shapes(pair, *corner):
                    shapes.add(layer, rect, name)
                add_cut(riser_layer, corner)
                shapes.add(bus_layer, lower_rect, name)
                block_neighbours(bus_layer, lower_us[0], lower_us[-1], lower_v)
                for plan in upper_plans:
                    for layer, rect in plan["items"] + plan["patches"]:
                        shapes.add(layer, rect, name)
                    shapes.add(bus_layer, segment(bus_layer, *plan["top"], *plan["end"]), name)
                    for layer, rect in via_shapes(pair, *plan["end"]):
                        shapes.add(layer, rect, name)
                    add_cut(riser_layer, plan["end"])
                    u, v = frame(*plan["top"])
                    block_neighbours(bus_layer, u, upper_v, v)
                shapes.add(riser_layer, upper_rect, name)
                block_neighbours(riser_layer, upper_vs[0], upper_vs[-1], upper_v)

                # Encode: the lower bus with its junction vias, the corner via among them, then the upper bus
                junction_vias = [(corner, riser_layer)]
                pin_paths = []
                patches = []
                for plan in lower_plans:
                    plan["bus_layer"] = bus_layer
                    steps = pin_steps(plan)
                    if plan["riser"] is not None:
                        riser_u, v, _ = plan["riser"]
                        steps += [("point", *real(riser_u, v)), ("via", riser_layer), ("point", *real(riser_u, lower_v))]
                        if (real(riser_u, lower_v), riser_layer) not in junction_vias:
                            junction_vias.append((real(riser_u, lower_v), riser_layer))
                    pin_paths.append((plan["term"], steps))
                    patches += plan["patches"]
                for plan in upper_plans:
                    plan["bus_layer"] = bus_layer
                    pin_paths.append((plan["term"], pin_steps(plan) + [("point", *plan["end"]), ("via", riser_layer)]))
                    patches += plan["patches"]
                flush_neighbours()
                encode(block, layers, name, bus_layer, [real(u, lower_v) for u in lower_us], junction_vias,
                       pin_paths, patches, upper=(riser_layer, [real(upper_v, v) for v in upper_vs]))
                length = (lower_us[-1] - lower_us[0]) + (upper_vs[-1] - upper_vs[0]) \
                    + sum(abs(plan["riser"][2] - plan["riser"][1]) for plan in lower_plans if plan["riser"]) \
                    + sum(abs(frame(*plan["end"])[0] - frame(*plan["top"])[0]) for plan in upper_plans)
                return (lower_v, upper_v, lower_us[0], lower_us[-1], length)
        print(f"trunk_route: {name}: no L of buses found", flush=True)
        return None

    # Draw every net with quiet neighbouring tracks, then the few that found no room again without them
    report = open(REPORT, "w")
    crowded = []
    def lower_first(name):
        """Whether the pins spread more along the lower layer's direction than across it."""
        points = [tops[0][3] for _, tops in reserved[name] if tops]
        if not points:
            return True
        x_span = max(x for x, _ in points) - min(x for x, _ in points)
        y_span = max(y for _, y in points) - min(y for _, y in points)
        return (x_span >= y_span) == horizontal[bus_layer]

    pending = list(names)
    for quiet_pass in (True, False):
        quiet_tracks[0] = quiet_pass
        failures = []
        for name in pending:
            started = time.time()
            drawn = None
            # A bus far from the pins' middle is the last resort
            for mode in (("lower", "upper", "l", "span") if lower_first(name) else ("upper", "lower", "l", "span")):
                if mode == "l":
                    drawn = draw_l(name)
                    if drawn is not None:
                        bus_v, upper_v, low, high, length = drawn
                        layer = f"{bus_layer} with {riser_layer} at {upper_v / units:.3f},"
                        break
                elif mode == "upper":
                    drawn = draw_upper(name)
                    if drawn is not None:
                        bus_v, low, high, length = drawn
                        layer = riser_layer
                        break
                else:
                    drawn = draw(name, beyond=mode == "span")
                    if drawn is not None:
                        bus_v, low, high, plans = drawn
                        length = high - low + sum(abs(plan["riser"][2] - plan["riser"][1])
                                                  for plan in plans if plan["riser"])
                        layer = bus_layer
                        break
            print(f"trunk_route: {name} {'drawn' if drawn else 'not drawn'} in {time.time() - started:.0f} s",
                  flush=True)
            if drawn is None:
                failures.append(name)
                continue
            if not quiet_pass:
                crowded.append(name)
            report.write(f"{name} reach {found[name][0]:.1f} pins {len(reserved[name])} bus {layer} at "
                         f"{bus_v / units:.3f} from {low / units:.3f} to {high / units:.3f} "
                         f"trunk_wire {length / units:.2f} neighbours {'blocked' if quiet_pass else 'open'}\n")
        pending = failures
    print(f"trunk_route: {len(crowded)} nets drawn without blocked neighbouring tracks: {' '.join(crowded)}",
          flush=True)

    print(f"trunk_route: {obstructions} neighbouring track pieces blocked", flush=True)

    # A net that no pattern serves stays listed and is left to the router, so that the rule check counts it
    for name in pending:
        report.write(f"{name} reach {found[name][0]:.1f} pins {len(reserved[name])} not drawn, left to the router\n")
    report.close()
    if pending:
        print(f"trunk_route: {len(pending)} of {len(names)} nets not drawn, left to the router: {' '.join(pending)}",
              flush=True)

    # Pin access again, on the final placement and drawing. Its preferred points can differ from the first
    # run's, since a class's points depend on the shapes around the instance that stands for it, so a drop
    # counts as reachable when either run puts one of the pin's points in the drop's cell. The rest are
    # listed; the detailed router may still find them reachable through points that neither run prefers.
    first = access_points
    second_table = access_table()

    def second(term):
        inst = term.getInst()
        points = second_table.get(class_key(inst), {}).get(term.getMTerm().getName())
        if not points:
            return None
        x0, y0 = inst.getLocation()
        return [(x0 + x, y0 + y, layer) for x, y, layer in points]

    misses = []
    for name in names:
        if name in pending:
            continue
        for term, tops in reserved[name]:
            if not isinstance(term, odb.dbITerm):
                continue
            points = (first(term) or []) + (second(term) or [])
            chain, _, _, top, pin_piece, _ = tops[0]
            if cell_of(touch_point(chain, top, pin_piece)) not in {cell_of(point) for point in points}:
                misses.append(f"{term_name(term)}")
    print(f"trunk_route: {len(misses)} drawn pins touched outside the cells of their preferred access points: "
          f"{' '.join(misses)}", flush=True)
    with open(REPORT, "a") as appended:
        appended.write(f"pins touched outside the cells of their preferred access points: {len(misses)} "
                       f"{' '.join(misses)}\n")

    # The route stage checks that its global router laid the same cells
    if odb.dbIntProperty.find(block, "zcal_trunk_gcell") is None:
        odb.dbIntProperty.create(block, "zcal_trunk_gcell", GCELL)
    odb.write_db(block.getDataBase(), TARGET)
    print(f"trunk_route: {len(names) - len(pending)} of {len(names)} nets drawn, wrote {TARGET}", flush=True)


def is_padded(master):
    name = master.getName()
    return master.isCore() and (len(master.getMTerms()) >= 5 or name.startswith("SDF") or name.startswith("ICG"))


def encode(block, layers, name, bus_layer, bus_points, junction_vias, pin_paths, patches, upper=None):
    """Write a net's fixed wire. Every path runs upward from its start, because the detailed router's
    reader takes each via's layer from the layer that its path began on: the bus, one via path at each
    junction up to a riser, a second bus on the upper layer where the net has one, one path from each
    pin up to the bus or its riser, and each patch alone."""
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(layers[bus_layer], "FIXED")
    junctions = {}
    last = None
    for point in bus_points:
        if point != last:
            junctions[point] = encoder.addPoint(*point)
            last = point
    for point, upper_layer in junction_vias:
        encoder.newPath(junctions[point], "FIXED")
        encoder.addTechVia(VIA_OBJECTS[(bus_layer, upper_layer)])
    if upper is not None:
        encoder.newPath(layers[upper[0]], "FIXED")
        last = None
        for point in upper[1]:
            if point != last:
                encoder.addPoint(*point)
                last = point
    # A path that ends in a via where another via of the net already stands (two pins running to one point
    # of an upper bus) ends on the lower layer, since a second cut on the first would be a cut short
    placed_vias = {(point, upper_layer) for point, upper_layer in junction_vias}
    for term, steps in pin_paths:
        if len(steps) >= 2 and steps[-1][0] == "via" and steps[-2][0] == "point":
            end = ((steps[-2][1], steps[-2][2]), steps[-1][1])
            if end in placed_vias:
                steps = steps[:-1]
            placed_vias.add(end)
        layer, x, y = steps[0]
        encoder.newPath(layers[layer], "FIXED")
        encoder.addPoint(x, y)
        if isinstance(term, odb.dbITerm):
            encoder.addITerm(term)
        else:
            encoder.addBTerm(term)
        for step in steps[1:]:
            if step[0] == "via":
                encoder.addTechVia(VIA_OBJECTS[(layer, step[1])])
                layer = step[1]
            elif (step[1], step[2]) != (x, y):
                x, y = step[1], step[2]
                encoder.addPoint(x, y)
    for layer, rect in patches:
        centre_x, centre_y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        encoder.newPath(layers[layer], "FIXED")
        encoder.addPoint(centre_x, centre_y)
        encoder.addRect(rect[0] - centre_x, rect[1] - centre_y, rect[2] - centre_x, rect[3] - centre_y)
    encoder.end()


def pin_steps(plan):
    """Steps of a pin's path from the pin up to the top of its drop on the bus layer."""
    chain = plan["chain"]
    if not chain:
        return [(plan["bus_layer"], *plan["top"])]
    layer, x, y = chain[0]
    steps = [(layer, *plan["pin_piece"])] if plan["pin_piece"] is not None else [(layer, x, y)]
    steps.append(("point", x, y))
    for index, (layer, x, y) in enumerate(chain):
        steps.append(("via", ORDER[ORDER.index(layer) + 1]))
        if index + 1 < len(chain):
            steps.append(("point", chain[index + 1][1], chain[index + 1][2]))
    return steps


VIA_OBJECTS = {}


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def pin_shapes(iterm):
    """(layer, rect) of an instance pin's shapes, in block coordinates."""
    result = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None:
                result.append((box.getTechLayer().getName(), placed(iterm.getInst(), box)))
    return result


ORIENTATIONS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
                "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def placed_rect(inst, rect):
    """A master's rectangle, given as a tuple, in block coordinates."""
    a, b, c, d = ORIENTATIONS[inst.getOrient()]
    ox, oy = inst.getOrigin()
    xs = [ox + a * rect[0] + b * rect[1], ox + a * rect[2] + b * rect[3]]
    ys = [oy + c * rect[0] + d * rect[1], oy + c * rect[2] + d * rect[3]]
    return (min(xs), min(ys), max(xs), max(ys))


def placed(inst, box):
    """A master's box in block coordinates: rotate or mirror about the master's origin, then offset."""
    a, b, c, d = ORIENTATIONS[inst.getOrient()]
    ox, oy = inst.getOrigin()
    xs, ys = [], []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        xs.append(ox + a * x + b * y)
        ys.append(oy + c * x + d * y)
    return (min(xs), min(ys), max(xs), max(ys))


def bterm_shapes(bterm):
    result = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            result.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return result


main()
