#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wiring.py  Wiring of an ECO database against its base
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import time

import odb

DECODER = odb.dbWireDecoder
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# Shapes of a wire as dbWireShapeItr gives them: a segment reaches half the
# width of its layer or rule past each end point, unless the point carries
# an extension. The decoder does not hand out a patch's offsets, so those are
# read from the wire's opcodes, where the next RECT opcode is the patch's.
def wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    layer = None
    half = 0
    rule_width = False
    count = 0
    cursor = 0
    px = py = pext = 0
    has_pext = False
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op in (DECODER.PATH, DECODER.SHORT, DECODER.VWIRE, DECODER.JUNCTION):
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            count = 0
            if op == DECODER.JUNCTION:
                has_pext = False
        elif op == DECODER.RULE:
            half = decoder.getRule().getWidth() // 2
            rule_width = True
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            cursor = max(cursor, decoder.getJunctionId() + 1)
            if op == DECODER.POINT:
                x, y = decoder.getPoint()
                ext, has_ext = 0, False
            else:
                x, y, ext = decoder.getPoint_ext()
                has_ext = True
            count += 1
            if count == 1:
                px, py, pext, has_pext = x, y, ext, has_ext
                continue
            if (x, y) == (px, py):
                if has_ext:
                    pext, has_pext = ext, True
                    continue
                if has_pext:
                    has_pext = False
                    continue
                box = (x - half, y - half, x + half, y + half)
            else:
                start = pext if has_pext else half
                end = ext if has_ext else half
                if x == px:
                    if y > py:
                        box = (x - half, py - start, x + half, y + end)
                    else:
                        box = (x - half, y - end, x + half, py + start)
                elif x > px:
                    box = (px - start, y - half, x + end, y + half)
                else:
                    box = (x - end, y - half, px + start, y + half)
            shapes.append((layer.getName(),) + box)
            px, py, pext, has_pext = x, y, ext, has_ext
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            cursor = max(cursor, decoder.getJunctionId() + 1)
            via = decoder.getVia() if op == DECODER.VIA else decoder.getTechVia()
            layer = decoder.getLayer()
            if not rule_width:
                half = layer.getWidth() // 2
            has_pext = False
            shapes.append(("via", via.getName(), px, py))
        elif op == DECODER.RECT:
            index = cursor
            while wire.getOpcode(index) & OPCODE_MASK != RECT_OPCODE:
                index += 1
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            cursor = index + 4
            shapes.append((layer.getName(), px + min(x1, x2), py + min(y1, y2),
                           px + max(x1, x2), py + max(y1, y2)))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName()) + tuple(box.getViaXY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
    return shapes


# A net's regular and special shapes are kept apart, so that a net turned
# special with the same shapes still counts as changed.
def net_shapes(net):
    shapes = [("special",) + shape for shape in special_shapes(net)]
    if net.getWire() is not None:
        shapes += [("wire",) + shape for shape in wire_shapes(net.getWire())]
    return sorted(shapes)


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return database, chip.getBlock()


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise ValueError(f"{path} names no net")
    return set(names)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def difference_lines(name, base_shapes, eco_shapes):
    only_base = sorted(set(base_shapes) - set(eco_shapes))
    only_eco = sorted(set(eco_shapes) - set(base_shapes))
    lines = [f"  {name}: {len(base_shapes)} shapes in the base, {len(eco_shapes)} in the ECO"]
    for shape in only_base[:3]:
        lines.append(f"    base only {' '.join(str(item) for item in shape)}")
    for shape in only_eco[:3]:
        lines.append(f"    ECO only  {' '.join(str(item) for item in shape)}")
    return lines


# Shapes on M1: its wires and patches, and the vias whose bottom is M1
def m1_shapes(shapes, block):
    found = set()
    for shape in shapes:
        if shape[1] == "M1":
            found.add(shape)
        elif shape[1] == "via":
            via = block.getTech().findVia(shape[2]) or block.findVia(shape[2])
            if via is None or via.getBottomLayer() is None or via.getBottomLayer().getName() == "M1":
                found.add(shape)
    return found


def compare(base_block, eco_block, listed):
    lines = []
    failures = []
    compared_nets = 0
    compared_shapes = 0
    changed = 0
    base_m1 = {}
    eco_m1 = {}

    for net in base_block.getNets():
        name = net.getName()
        other = eco_block.findNet(name)
        if name in listed:
            if other is None:
                failures.append(f"listed net {name} is missing from the ECO database")
            elif net_shapes(net) != net_shapes(other):
                changed += 1
                for shape in m1_shapes(net_shapes(net), base_block):
                    base_m1.setdefault(shape[1:], set()).add(name)
                for shape in m1_shapes(net_shapes(other), eco_block):
                    eco_m1.setdefault(shape[1:], set()).add(name)
            else:
                failures.append(f"listed net {name} has the base's wiring")
            continue
        if other is None:
            failures.append(f"net {name} is missing from the ECO database")
            continue
        base_shapes = net_shapes(net)
        eco_shapes = net_shapes(other)
        compared_nets += 1
        compared_shapes += len(base_shapes)
        if base_shapes != eco_shapes:
            failures.append(f"net {name} has other wiring in the ECO database")
            lines += difference_lines(name, base_shapes, eco_shapes)

    for net in eco_block.getNets():
        name = net.getName()
        if base_block.findNet(name) is not None:
            continue
        if name in listed:
            if net.getWire() is None and not net.getSWires():
                failures.append(f"listed net {name} is new and has no wiring")
            else:
                changed += 1
                for shape in m1_shapes(net_shapes(net), eco_block):
                    eco_m1.setdefault(shape[1:], set()).add(name)
        else:
            failures.append(f"net {name} is missing from the base database")

    for name in sorted(listed):
        if base_block.findNet(name) is None and eco_block.findNet(name) is None:
            failures.append(f"listed net {name} is in neither database")

    # A shape on M1 counts as changed where no shape of the same layer, box
    # or via and place stands on the other side, whatever its net, so a V1
    # via that passes from one changed net to another in place is kept.
    m1_changed = set()
    for shape in set(base_m1) ^ set(eco_m1):
        m1_changed |= base_m1.get(shape, set()) | eco_m1.get(shape, set())

    summary = (f"nets compared {compared_nets}, shapes compared {compared_shapes}, "
               f"listed nets changed {changed} of {len(listed)}, on M1 {len(m1_changed)}")
    return summary, failures, lines, m1_changed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of an ECO database with its base")
    parser.add_argument("--base", default=os.environ.get("BASE_ODB"), help="base database (BASE_ODB)")
    parser.add_argument("--eco", default=os.environ.get("ECO_ODB"), help="ECO database (ECO_ODB)")
    parser.add_argument("--nets", default=os.environ.get("NETS"), help="changed nets, one a line (NETS)")
    parser.add_argument("--report", default=os.environ.get("REPORT"), help="report file (REPORT)")
    parser.add_argument("--m1-nets", default=os.environ.get("M1_NETS"),
                        help="file for the listed nets whose M1 wires or V1 vias changed (M1_NETS)")
    args = parser.parse_args(sys.argv[1:])
    for option in ("base", "eco", "nets"):
        if not getattr(args, option):
            print(f"WIRING FAIL no {option} database or list given")
            return 1

    start = time.time()
    try:
        listed = read_names(args.nets)
        base_database, base_block = read_block(args.base)
        eco_database, eco_block = read_block(args.eco)
        summary, failures, lines, m1_changed = compare(base_block, eco_block, listed)
        if args.m1_nets:
            with open(args.m1_nets, "w") as handle:
                handle.writelines(f"{name}\n" for name in sorted(m1_changed))
    except Exception as error:
        print(f"WIRING FAIL {error}")
        return 1

    output = [f"base {args.base}", f"ECO  {args.eco}", f"changed nets {args.nets}", summary]
    output += [f"failure: {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        output.append(f"failure: {len(failures) - 20} more")
    output += lines[:80]
    output.append(f"time {time.time() - start:.0f} s")
    if failures:
        output.append(f"WIRING FAIL {len(failures)} failures")
    else:
        output.append("WIRING PASS")
    print("\n".join(output))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
