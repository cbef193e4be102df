#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_access.py  Spare pins whose access points the base wiring covers
# ----------------------------------------------------------------------------

import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_wiring import read_block, wire_shapes  # noqa: E402

ROLES = ("nand2", "nor2", "aoi22", "oai22", "xor2", "inv", "buf", "delay")
TILE = 1000

base_dir = os.environ["BASE_DIR"]
build_dir = os.environ["BUILD_DIR"]
database, block = read_block(os.path.join(base_dir, "final.odb"))
tech = database.getTech()

# ----------------------------------------------------------------------------
# Landing of a pin via
# ----------------------------------------------------------------------------
# The router drops VIA12 on an M1 pin. Its M2 landing and its cut must keep
# the layers' spacing to every other net's shapes, which the scratch route
# holds fixed, so an access point whose landing is covered cannot be used.
m2 = tech.findLayer("M2")
v1 = tech.findLayer("V1")
via12 = tech.findVia("VIA12")
landing = {layer: [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for box in via12.getBoxes() if box.getTechLayer() == layer]
           for layer in (m2, v1)}
spacing = {m2: m2.getSpacing(), v1: v1.getSpacing()}
if not landing[m2] or not landing[v1] or min(spacing.values()) <= 0:
    sys.exit("eco_access: VIA12 has no M2 or V1 box, or a spacing is missing")

via_boxes = {}
for via in list(tech.getVias()) + list(block.getVias()):
    via_boxes[via.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                for box in via.getBoxes() if box.getTechLayer() in (m2, v1)]

# ----------------------------------------------------------------------------
# Spare pins and their access points
# ----------------------------------------------------------------------------
# The preferred access point of every spare pin, as the router chooses it
# in the pin access report's session (scripts/spare_access.tcl, POINTS)
points_file = os.path.join(build_dir, "spare_points.tsv")
with open(points_file) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle]
if not rows or rows[0] != ["cell", "pin", "x", "y"]:
    sys.exit(f"eco_access: {points_file} has no cell, pin, x, y header")
places = collections.defaultdict(list)
for row in rows[1:]:
    if len(row) != 4:
        sys.exit(f"eco_access: unparsed line in {points_file}: {row}")
    places[(row[0], row[1])].append((int(row[2]), int(row[3])))

pins = []
own_nets = {}
for inst in block.getInsts():
    name = inst.getName()
    parts = name.rsplit("_", 2)
    if not name.startswith("spare_") or len(parts) != 3 or parts[1] not in ROLES:
        continue
    own_nets[name] = {iterm.getNet().getName() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        pins.append((name, parts[0], pin, places.get((name, pin), [])))

# ----------------------------------------------------------------------------
# Covering shapes
# ----------------------------------------------------------------------------
reach = max(max(box[2] - box[0], box[3] - box[1]) for boxes in landing.values() for box in boxes)
reach += max(spacing.values())
tiles = collections.defaultdict(list)
for number, (_, _, _, points) in enumerate(pins):
    for x, y in points:
        for tx in range((x - reach) // TILE, (x + reach) // TILE + 1):
            for ty in range((y - reach) // TILE, (y + reach) // TILE + 1):
                tiles[(tx, ty)].append(number)

covers = collections.defaultdict(list)


def place(layer, box, net):
    x0, y0, x1, y1 = box
    for tx in range(x0 // TILE, x1 // TILE + 1):
        for ty in range(y0 // TILE, y1 // TILE + 1):
            for number in tiles.get((tx, ty), ()):
                covers[number].append((layer, box, net))


for net in block.getNets():
    name = net.getName()
    if net.getWire() is not None:
        for shape in wire_shapes(net.getWire()):
            if shape[0] == "via":
                _, via, x, y = shape
                for layer, x0, y0, x1, y1 in via_boxes[via]:
                    place(layer, (x + x0, y + y0, x + x1, y + y1), name)
            elif shape[0] == "M2":
                place(m2, shape[1:5], name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer, x0, y0, x1, y1 in via_boxes[via.getName()]:
                    place(layer, (x + x0, y + y0, x + x1, y + y1), name)
            elif box.getTechLayer() == m2:
                place(m2, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name)

# ----------------------------------------------------------------------------
# Verdict per pin
# ----------------------------------------------------------------------------
# The tie net on the spare's own inputs is routed again when the spare is
# used, so its shapes do not cover the spare's pins. Every other net's do,
# the island's other tie nets included.
def covered(x, y, shapes, own):
    for layer, boxes in landing.items():
        gap = spacing[layer]
        for bx0, by0, bx1, by1 in boxes:
            lx, ly, hx, hy = x + bx0 - gap, y + by0 - gap, x + bx1 + gap, y + by1 + gap
            for shape_layer, (x0, y0, x1, y1), net in shapes:
                if shape_layer != layer or net in own:
                    continue
                if x0 < hx and x1 > lx and y0 < hy and y1 > ly:
                    return net
    return None


blocked = 0
with open(os.path.join(build_dir, "eco_access.tsv"), "w") as handle:
    handle.write("cell\tpin\taccess points\tfree\tcovered by\n")
    for number, (name, island, pin, points) in enumerate(pins):
        nets = [covered(x, y, covers[number], own_nets[name]) for x, y in points]
        free = nets.count(None)
        if free == 0:
            blocked += 1
        handle.write(f"{name}\t{pin}\t{len(points)}\t{free}\t{','.join(sorted(set(n for n in nets if n)))}\n")

print(f"spare pins {len(pins)}, without a stored access point "
      f"{sum(1 for pin in pins if not pin[3])}, with every access point covered {blocked}")
