# Bump feed points of the top's power grid

# Usage: DB=build/zcal_top/2_floorplan.odb openroad -python -exit scripts/power_sources.py
# Prints the [power] sources of signoff/zcal_top.toml: the chip's bumps are taken on a grid of
# PITCH_X by PITCH_Y um, VDD and VSS staggered by half a pitch. Each bump is a square pad of PAD um
# that feeds every M9 strap of its net under it, so it is given as feed points 2 um apart along
# those straps.
import os
import sys

import odb
from openroad import Design, Tech

pitch_x = float(os.environ.get("PITCH_X", "57.6"))
pitch_y = float(os.environ.get("PITCH_Y", "48.0"))
pad = float(os.environ.get("PAD", "16.0"))
step = 2.0

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def straps(net_name):
    """Return the M9 straps of a net as (x centre, y low, y high) in um."""
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / units, box.yMin() / units, box.yMax() / units))
    return found


lines = []
for net, stagger in (("VDD", 0.0), ("VSS", 0.5)):
    available = straps(net)
    if not available:
        sys.exit(f"power_sources: no M9 straps on {net}")
    points = []
    bumps = 0
    y = pitch_y / 2 + stagger * pitch_y / 2
    while y < die.yMax() / units:
        x = pitch_x / 2 + stagger * pitch_x
        while x < die.xMax() / units:
            under = [strap for strap in available if abs(strap[0] - x) <= pad / 2]
            fed = False
            for x_strap, low, high in under:
                y_point = y - pad / 2 + step / 2
                while y_point < y + pad / 2:
                    if low + step / 2 <= y_point <= high - step / 2:
                        points.append(f'["M9", {x_strap:.3f}, {y_point:.3f}]')
                        fed = True
                    y_point += step
            bumps += fed
            x += pitch_x
        y += pitch_y
    print(f"power_sources: {bumps} bumps on {net}, {len(points)} feed points", file=sys.stderr)
    lines.append(f"sources.{net} = [{', '.join(points)}]")
print("\n".join(lines))
