#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py  Splice of the scratch route into the edited database
# ----------------------------------------------------------------------------

import os
import sys
import time

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from eco_wiring import OPCODE_MASK, RECT_OPCODE, read_block, read_names, wire_shapes  # noqa: E402

DECODER = odb.dbWireDecoder
BUILD_DIR = os.environ.get("BUILD_DIR", "")


class SpliceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Objects of the edited database by name
# ----------------------------------------------------------------------------
def target_layer(tech, layer):
    found = tech.findLayer(layer.getName())
    if found is None:
        raise SpliceError(f"layer {layer.getName()} is not in the edited database")
    return found


def target_rule(tech, block, rule):
    name = rule.getNonDefaultRule().getName()
    ndr = tech.findNonDefaultRule(name) or block.findNonDefaultRule(name)
    if ndr is None:
        raise SpliceError(f"non-default rule {name} is not in the edited database")
    found = ndr.getLayerRule(target_layer(tech, rule.getLayer()))
    if found is None:
        raise SpliceError(f"non-default rule {name} has no rule for {rule.getLayer().getName()}")
    return found


def via_boxes(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes())


# A block via that the edited database lacks is made again from its
# generate parameters, or from its boxes, with the edited database's layers.
def target_block_via(tech, block, via, created):
    found = block.findVia(via.getName())
    if found is None:
        if via.isViaRotated():
            raise SpliceError(f"block via {via.getName()} is a rotated via")
        found = odb.dbVia.create(block, via.getName())
        if via.hasParams():
            source = via.getViaParams()
            params = odb.dbViaParams()
            params.setBottomLayer(target_layer(tech, source.getBottomLayer()))
            params.setCutLayer(target_layer(tech, source.getCutLayer()))
            params.setTopLayer(target_layer(tech, source.getTopLayer()))
            for field in ("XCutSize", "YCutSize", "XCutSpacing", "YCutSpacing",
                          "XBottomEnclosure", "YBottomEnclosure", "XTopEnclosure",
                          "YTopEnclosure", "NumCutRows", "NumCutCols", "XOrigin", "YOrigin",
                          "XBottomOffset", "YBottomOffset", "XTopOffset", "YTopOffset"):
                getattr(params, "set" + field)(getattr(source, "get" + field)())
            found.setViaParams(params)
            if via.getViaGenerateRule() is not None:
                rule = tech.findViaGenerateRule(via.getViaGenerateRule().getName())
                if rule is None:
                    raise SpliceError(f"via rule of {via.getName()} is not in the edited database")
                found.setViaGenerateRule(rule)
        else:
            for box in via.getBoxes():
                odb.dbBox.create(found, target_layer(tech, box.getTechLayer()),
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax())
        created.append(via.getName())
    if via_boxes(found) != via_boxes(via):
        raise SpliceError(f"block via {via.getName()} has other boxes in the edited database")
    return found


def target_iterm(block, net, iterm):
    inst = block.findInst(iterm.getInst().getName())
    found = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
    if found is None or found.getNet() is None or found.getNet().getName() != net.getName():
        raise SpliceError(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                          f"is not on {net.getName()} in the edited database")
    return found


def target_bterm(block, net, bterm):
    found = block.findBTerm(bterm.getName())
    if found is None or found.getNet() is None or found.getNet().getName() != net.getName():
        raise SpliceError(f"port {bterm.getName()} is not on {net.getName()} in the edited database")
    return found


# ----------------------------------------------------------------------------
# Wire copy
# ----------------------------------------------------------------------------
# The scratch wire is decoded and encoded again opcode by opcode, with its
# junctions renumbered. A branch starts with a colinear point at its
# junction, which the encoder writes itself, and a rule that the encoder
# repeats inside a long path is written again by the encoder too.
def copy_wire(source, net, tech, block, created):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    cursor = 0
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = target_layer(tech, decoder.getLayer())
            wire_type = decoder.getWireType()
            start = decoder.getJunctionValue() if op != DECODER.PATH else None
            rule = None
            if decoder.peek() == DECODER.RULE:
                decoder.next()
                rule = target_rule(tech, block, decoder.getRule())
            extra = (rule,) if rule is not None else ()
            if op == DECODER.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif op == DECODER.SHORT:
                encoder.newPathShort(junctions[start], layer, wire_type, *extra)
            elif op == DECODER.VWIRE:
                encoder.newPathVirtualWire(junctions[start], layer, wire_type, *extra)
            else:
                first = decoder.next()
                if first == DECODER.POINT_EXT:
                    encoder.newPathExt(junctions[start], decoder.getPoint_ext()[2], wire_type, *extra)
                elif first == DECODER.POINT:
                    encoder.newPath(junctions[start], wire_type, *extra)
                else:
                    raise SpliceError(f"{net.getName()}: a branch does not start at its junction")
                junctions[decoder.getJunctionId()] = junctions[start]
                cursor = max(cursor, decoder.getJunctionId() + 1)
        elif op == DECODER.RULE:
            continue
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            if decoder.getColor() is not None:
                raise SpliceError(f"{net.getName()}: coloured wires are not copied")
            if decoder.getProperty() != 0:
                raise SpliceError(f"{net.getName()}: a point carries a property")
            if op == DECODER.POINT:
                x, y = decoder.getPoint()
                junction = encoder.addPoint(x, y)
            else:
                x, y, ext = decoder.getPoint_ext()
                junction = encoder.addPoint(x, y, ext, 0)
            junctions[decoder.getJunctionId()] = junction
            cursor = max(cursor, decoder.getJunctionId() + 1)
        elif op == DECODER.VIA:
            via = target_block_via(tech, block, decoder.getVia(), created)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
            cursor = max(cursor, decoder.getJunctionId() + 1)
        elif op == DECODER.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise SpliceError(f"via {decoder.getTechVia().getName()} is not in the edited database")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
            cursor = max(cursor, decoder.getJunctionId() + 1)
        elif op == DECODER.RECT:
            index = cursor
            while source.getOpcode(index) & OPCODE_MASK != RECT_OPCODE:
                index += 1
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
            cursor = index + 4
        elif op == DECODER.ITERM:
            encoder.addITerm(target_iterm(block, net, decoder.getITerm()))
        elif op == DECODER.BTERM:
            encoder.addBTerm(target_bterm(block, net, decoder.getBTerm()))
        else:
            raise SpliceError(f"{net.getName()}: unknown wire opcode {op}")
    encoder.end()
    return wire


def pins(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return names | {f"PIN/{bterm.getName()}" for bterm in net.getBTerms()}


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def splice(edit_block, scratch_block, names, report):
    tech = edit_block.getTech()
    for layer in tech.getLayers():
        if layer.getNumMasks() > 1:
            raise SpliceError(f"layer {layer.getName()} has masks, which are not copied")
    created = []
    total_shapes = 0
    report.append(f"{'net':64} {'pins':>5} {'shapes':>7} {'vias':>6}  check")
    for name in sorted(names):
        net = edit_block.findNet(name)
        source = scratch_block.findNet(name)
        if net is None or source is None:
            raise SpliceError(f"{name} is missing from the {'edited' if net is None else 'scratch'} database")
        if net.getWire() is not None or net.getSWires():
            raise SpliceError(f"{name} already has wires in the edited database")
        if pins(net) != pins(source):
            raise SpliceError(f"{name} joins other pins in the scratch database")
        if source.getWire() is None:
            if len(pins(net)) >= 2:
                raise SpliceError(f"{name} has no wire in the scratch database")
            report.append(f"{name:64} {len(pins(net)):5d} {'-':>7} {'-':>6}  no wire")
            continue
        wire = copy_wire(source.getWire(), net, tech, edit_block, created)
        expected = wire_shapes(source.getWire())
        spliced = wire_shapes(wire)
        if spliced != expected:
            first = next(index for index, pair in enumerate(zip(spliced + [None], expected + [None]))
                         if pair[0] != pair[1])
            raise SpliceError(f"{name}: {len(spliced)} shapes spliced, {len(expected)} in the scratch "
                              f"database, the first differing is shape {first}")
        vias = sum(1 for shape in spliced if shape[0] == "via")
        report.append(f"{name:64} {len(pins(net)):5d} {len(spliced):7d} {vias:6d}  equal")
        total_shapes += len(spliced)
    report.append(f"nets spliced {len(names)}, shapes {total_shapes}, block vias created {len(created)}")
    return total_shapes


def main():
    start = time.time()
    report = []
    try:
        if not BUILD_DIR:
            raise SpliceError("BUILD_DIR is not set")
        names = read_names(os.path.join(BUILD_DIR, "eco_nets.txt"))
        edit_database, edit_block = read_block(os.path.join(BUILD_DIR, "1_edit.odb"))
        scratch_database, scratch_block = read_block(os.path.join(BUILD_DIR, "2_scratch.odb"))
        splice(edit_block, scratch_block, names, report)
        odb.write_db(edit_database, os.path.join(BUILD_DIR, "3_splice.odb"))
    except Exception as error:
        report.append(f"FAIL: {error}")
        code = 1
    else:
        code = 0
    report.append(f"splice {time.time() - start:8.1f} s")
    print("\n".join(report))
    if BUILD_DIR:
        with open(os.path.join(BUILD_DIR, "3_splice.rpt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
    return code


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
