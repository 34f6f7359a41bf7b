# Pin order of a finished level
import os
import sys

from openroad import Design, Tech

level = os.environ["LEVEL"]
source = os.environ["INPUT"]
output = os.environ["PIN_ORDER"]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
EDGES = ("south", "east", "north", "west")


def um(value):
    return value / dbu


def edge_of(box):
    # The die edge that the pin shape touches
    touched = [edge for edge, touches in (("south", box.yMin() == die.yMin()), ("east", box.xMax() == die.xMax()),
                                          ("north", box.yMax() == die.yMax()), ("west", box.xMin() == die.xMin()))
               if touches]
    return touched[0] if len(touched) == 1 else None


# Sort every signal pin onto its edge, from the southwest corner along x or y
rows = {edge: [] for edge in EDGES}
supplies = []
faults = []
for bterm in block.getBTerms():
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        faults.append(f"{bterm.getName()} has no pin shape")
        continue
    if bterm.getSigType() in ("POWER", "GROUND"):
        for box in shapes:
            vertical = box.yMax() - box.yMin() > box.xMax() - box.xMin()
            centre = (box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2
            supplies.append((bterm.getName(), box.getTechLayer().getName(), "x" if vertical else "y", um(centre)))
        continue
    if len(shapes) != 1:
        faults.append(f"{bterm.getName()} has {len(shapes)} pin shapes")
        continue
    box = shapes[0]
    edge = edge_of(box)
    if edge is None:
        faults.append(f"{bterm.getName()} does not lie on exactly one die edge")
        continue
    along_x = edge in ("south", "north")
    centre = (box.xMin() + box.xMax()) / 2 if along_x else (box.yMin() + box.yMax()) / 2
    rows[edge].append((um(centre), bterm.getName(), box.getTechLayer().getName()))

if faults:
    for fault in faults[:20]:
        print(f"pin order: {fault}")
    sys.exit(f"pin order: {len(faults)} ports of {level} could not be placed in order")

# Write the table, edge by edge
count = sum(len(pins) for pins in rows.values())
lines = [
    f"# Generated from {source} by flow/scripts/pin_order.py (make pin-order); do not edit",
    f"# {level}, {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {count} signal pins. Positions are pin centres in um from",
    "# the southwest corner, along x on the south and north edges and along y on the east and west edges.",
    "",
    f"{'edge':<6} {'order':>5}  {'pin':<24} {'layer':<5} {'position':>9}",
]
for edge in EDGES:
    for order, (position, name, layer) in enumerate(sorted(rows[edge]), start=1):
        lines.append(f"{edge:<6} {order:>5}  {name:<24} {layer:<5} {position:>9.3f}")
    if rows[edge]:
        print(f"pin order: {len(rows[edge]):4d} pins on the {edge} edge of {level}")

# List the supply straps after the signal pins
lines += ["", "# Supply pins, one row a strap, with the strap's centre line", "",
          f"{'net':<6} {'layer':<5} centre"]
for name, layer, axis, position in sorted(supplies):
    lines.append(f"{name:<6} {layer:<5} {axis} = {position:.3f}")

with open(output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"pin order: {count} signal pins and {len(supplies)} supply straps of {level} written to {output}")
