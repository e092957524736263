# Bad inputs for the wire-shape check

import sys

import klayout.db as db

# Layer, GDS number, routing direction, minimum width and pitch in nm
LAYERS = [("M4", 40, False, 24, 48), ("M5", 50, True, 24, 48), ("M6", 60, False, 32, 64), ("M7", 70, True, 32, 64)]


def wire(cell, index, vertical, track, low, high, width):
    """A wire on a track between two positions along its direction, in nm."""
    half = width // 2
    if vertical:
        cell.shapes(index).insert(db.Box(track - half, low, track + half, high))
    else:
        cell.shapes(index).insert(db.Box(low, track - half, high, track + half))


def write(path, case):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad_wires")
    for name, number, vertical, width, pitch in LAYERS:
        index = layout.layer(number, 0)

        # Legal wires: ends 48 nm apart on one track, side by side on the next
        wire(cell, index, vertical, 0, 0, 2000, width)
        wire(cell, index, vertical, 0, 2048, 4000, width)
        wire(cell, index, vertical, pitch, 1000, 3000, width)

        # A via pad that stands out of its strap end, as at the top's channel straps
        if case == "bend" and name == "M5":
            wire(cell, index, vertical, 10 * pitch, 0, 2000, 120)
            cell.shapes(index).insert(db.Box(10 * pitch - 12, 1973, 10 * pitch + 12, 2027))

        # Line ends 20 nm apart on adjacent M7 tracks, which the kit's deck does not measure
        if case == "gap" and name == "M7":
            wire(cell, index, vertical, 20 * pitch, 0, 2000, width)
            wire(cell, index, vertical, 21 * pitch, 2020, 4000, width)
    layout.write(path)
    print(f"bad_wires: wrote {path} ({case})")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in ("good", "bend", "gap"):
        sys.exit("usage: bad_wires.py OUT.gds good|bend|gap")
    write(sys.argv[1], sys.argv[2])
