# ==============================================================================
# reroute.py              Reroute of an ECO's changed nets with every other wire held
# ==============================================================================
# A detailed_route on the whole routed database rips up and reroutes
# untouched nets across the die in its first passes, whatever the size of
# the change (runs.csv runs 54 and 56: 38, 37 and 20 minutes for 423 and 131
# changed nets). Here the changed nets alone are routed, in a scratch session
# read from DEF, where every other routed signal net is a special net whose
# wires are fixed shapes. Their new wires are then copied back into the
# edited database, where the held nets keep their own wires untouched.
#
#   MODE=convert  $BUILD/${STAGE}_edit.odb and ${STAGE}_nets.txt
#                 -> ${STAGE}_held.def (held nets special, changed nets bare)
#   MODE=splice   ${STAGE}_edit.odb, ${STAGE}_nets.txt, ${STAGE}_scratch.odb
#                 -> ${STAGE}_routed.odb (the changed nets' new wires copied)
#   MODE=tiles    ${STAGE}_routed.odb, ${STAGE}_nets.txt
#                 -> ${STAGE}_tiles.txt (the die's tiles that the new wires
#                    reach, for flow/reroute_drc.tcl)
#   MODE=again    ${STAGE}_routed.odb, ${STAGE}_flagged.txt
#                 -> ${STAGE}_edit.odb and ${STAGE}_nets.txt for another
#                    round: the flagged nets without their wires
#
# The router does not check corner-to-corner spacing against special wiring
# (runs.csv run 59: 44 corner-spacing markers between new and held wires in
# sign-off, none in the scratch session; drt::check_drc on the spliced
# database finds them), so each round's new wires are checked on the spliced
# database, and the nets of every marker that touches one of them are routed
# again, held wires released, in the next round (flow/reroute.sh).
#
# Run as: openroad -python -exit flow/reroute.py, with BUILD, STAGE and MODE
# in the environment. Any net that cannot be converted or copied stops the
# stage with an error.

import os
import sys

import odb

BUILD = os.environ["BUILD"]
STAGE = os.environ["STAGE"]
MODE = os.environ["MODE"]
D = odb.dbWireDecoder
WOP_RECT = 14          # raw wire opcode of a patch rectangle (opcode & 0x1f)


def path(suffix):
    return os.path.join(BUILD, STAGE + suffix)


def fail(message):
    print(f"reroute: ERROR {message}")
    sys.exit(1)


def load(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    return db, db.getChip().getBlock()


def changed_names():
    with open(path("_nets.txt")) as handle:
        return {line.strip() for line in handle if line.strip()}


def raw_rects(wire):
    """The patch rectangles of a wire, in order, as deltas from their point.

    The Python decoder cannot return a patch's deltas (getRect takes
    references), so they are read from the wire's raw entries: a RECT entry
    holds the first delta and is followed by three operands."""
    rects = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & 0x1F == WOP_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def decode(wire):
    """The wire's entries as (opcode, values) with each patch's deltas."""
    rects = iter(raw_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    entries = []
    op = decoder.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            entries.append((op, decoder.getLayer(), decoder.getWireType()))
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            entries.append((op, decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()))
        elif op == D.RULE:
            entries.append((op, decoder.getRule()))
        elif op == D.POINT:
            entries.append((op, decoder.getJunctionId(), *decoder.getPoint()))
        elif op == D.POINT_EXT:
            entries.append((op, decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            entries.append((op, decoder.getJunctionId(), decoder.getTechVia()))
        elif op == D.VIA:
            entries.append((op, decoder.getJunctionId(), decoder.getVia()))
        elif op == D.RECT:
            try:
                entries.append((op, next(rects)))
            except StopIteration:
                fail(f"net {wire.getNet().getName()}: more patches decoded than stored")
        elif op == D.ITERM:
            entries.append((op, decoder.getITerm()))
        elif op == D.BTERM:
            entries.append((op, decoder.getBTerm()))
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {op} not handled")
        op = decoder.next()
    if next(rects, None) is not None:
        fail(f"net {wire.getNet().getName()}: stored patches left undecoded")
    return entries


# ------------------------------------------------------------------------------
# convert: held nets become special nets with their wires as fixed shapes
# ------------------------------------------------------------------------------

def convert():
    db, block = load(path("_edit.odb"))
    changed = changed_names()
    found = set()
    held = 0
    shapes = 0
    for net in block.getNets():
        name = net.getName()
        if name in changed:
            found.add(name)
            if net.getWire() is not None:
                fail(f"changed net {name} still has a wire")
            continue
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            pins = net.getITermCount() + net.getBTermCount()
            if pins > 1:
                fail(f"net {name} has {pins} pins and no wire, and is not listed as changed")
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        # Segments and vias, with their extensions, from the path iterator.
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        wire_path = odb.dbWirePath()
        wire_shape = odb.dbWirePathShape()
        while iterator.getNextPath(wire_path):
            while iterator.getNextShape(wire_shape):
                shape = wire_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    point = wire_shape.point
                    if via is not None:
                        odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
                    else:
                        odb.dbSBox_create(swire, shape.getVia(), point.x(), point.y(), "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                shapes += 1
        # Patches, which the path iterator leaves out, from the decoded wire.
        layer = None
        x = y = None
        for entry in decode(wire):
            op = entry[0]
            if op in (D.PATH,):
                layer = entry[1]
            elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
                layer = entry[2]
            elif op == D.POINT or op == D.POINT_EXT:
                x, y = entry[2], entry[3]
            elif op == D.RECT:
                dx1, dy1, dx2, dy2 = entry[1]
                odb.dbSBox_create(swire, layer, x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1
    missing = changed - found
    if missing:
        fail(f"{len(missing)} listed nets not in the database, first {sorted(missing)[0]}")
    odb.write_def(block, path("_held.def"))
    print(f"reroute: {held} nets held as special ({shapes} shapes), {len(changed)} nets to route")


# ------------------------------------------------------------------------------
# splice: the changed nets' new wires are copied into the edited database
# ------------------------------------------------------------------------------

def splice():
    db, block = load(path("_edit.odb"))
    tech = db.getTech()
    scratch_db, scratch = load(path("_scratch.odb"))
    changed = changed_names()
    copied = 0
    for name in sorted(changed):
        source_net = scratch.findNet(name)
        target_net = block.findNet(name)
        if source_net is None or target_net is None:
            fail(f"net {name} missing from the {'scratch' if source_net is None else 'edited'} database")
        if target_net.getWire() is not None:
            fail(f"changed net {name} still has a wire in the edited database")
        source = source_net.getWire()
        if source is None:
            pins = target_net.getITermCount() + target_net.getBTermCount()
            if pins > 1:
                fail(f"changed net {name} with {pins} pins was not routed")
            continue
        entries = decode(source)
        wire = odb.dbWire_create(target_net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}

        def layer_of(layer):
            found = tech.findLayer(layer.getName())
            if found is None:
                fail(f"layer {layer.getName()} unknown")
            return found

        def rule_of(rule, layer):
            ndr = rule.getNonDefaultRule()
            target = block.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
            if target is None:
                fail(f"net {name}: non-default rule {ndr.getName()} unknown")
            layer_rule = target.getLayerRule(layer)
            if layer_rule is None:
                fail(f"net {name}: rule {ndr.getName()} has no {layer.getName()} entry")
            return layer_rule

        index = 0
        while index < len(entries):
            entry = entries[index]
            op = entry[0]
            rule = None
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = layer_of(entry[1] if op == D.PATH else entry[2])
                if index + 1 < len(entries) and entries[index + 1][0] == D.RULE:
                    rule = rule_of(entries[index + 1][1], layer)
                    index += 1
                if op == D.PATH:
                    if rule is None:
                        encoder.newPath(layer, entry[2])
                    else:
                        encoder.newPath(layer, entry[2], rule)
                else:
                    start = junctions[entry[1]]
                    if op == D.JUNCTION:
                        if rule is None:
                            encoder.newPath(start, entry[3])
                        else:
                            encoder.newPath(start, entry[3], rule)
                    elif op == D.SHORT:
                        if rule is None:
                            encoder.newPathShort(start, layer, entry[3])
                        else:
                            encoder.newPathShort(start, layer, entry[3], rule)
                    else:
                        if rule is None:
                            encoder.newPathVirtualWire(start, layer, entry[3])
                        else:
                            encoder.newPathVirtualWire(start, layer, entry[3], rule)
            elif op == D.POINT:
                junctions[entry[1]] = encoder.addPoint(entry[2], entry[3])
            elif op == D.POINT_EXT:
                junctions[entry[1]] = encoder.addPoint(entry[2], entry[3], entry[4])
            elif op == D.TECH_VIA:
                via = tech.findVia(entry[2].getName())
                if via is None:
                    fail(f"net {name}: via {entry[2].getName()} unknown")
                junctions[entry[1]] = encoder.addTechVia(via)
            elif op == D.VIA:
                via = block.findVia(entry[2].getName())
                if via is None:
                    fail(f"net {name}: block via {entry[2].getName()} not in the edited database")
                junctions[entry[1]] = encoder.addVia(via)
            elif op == D.RECT:
                encoder.addRect(*entry[1])
            elif op == D.ITERM:
                source_iterm = entry[1]
                inst = block.findInst(source_iterm.getInst().getName())
                iterm = inst.findITerm(source_iterm.getMTerm().getName()) if inst else None
                if iterm is None:
                    fail(f"net {name}: pin {source_iterm.getName()} unknown")
                encoder.addITerm(iterm)
            elif op == D.BTERM:
                bterm = block.findBTerm(entry[1].getName())
                if bterm is None:
                    fail(f"net {name}: port {entry[1].getName()} unknown")
                encoder.addBTerm(bterm)
            else:
                fail(f"net {name}: entry {op} out of place")
            index += 1
        encoder.end()
        # The copy must give the same shapes as the source.
        if shape_boxes(wire) != shape_boxes(source) or raw_rects(wire) != raw_rects(source):
            fail(f"net {name}: copied wire differs from the routed one")
        copied += 1
    odb.write_db(db, path("_routed.odb"))
    print(f"reroute: {copied} routed nets copied into the edited database")


def shape_boxes(wire):
    boxes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    wire_path = odb.dbWirePath()
    wire_shape = odb.dbWirePathShape()
    while iterator.getNextPath(wire_path):
        while iterator.getNextShape(wire_shape):
            box = wire_shape.shape.getBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(boxes)


def wire_box(wire):
    boxes = shape_boxes(wire)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def tiles():
    db, block = load(path("_routed.odb"))
    microns = block.getDbUnitsPerMicron()
    tile = int(float(os.environ.get("TILE_UM", "64")) * microns)
    halo = microns
    die = block.getDieArea()
    reach = []
    for name in sorted(changed_names()):
        net = block.findNet(name)
        if net is None:
            fail(f"listed net {name} not in the routed database")
        if net.getWire() is not None:
            x1, y1, x2, y2 = wire_box(net.getWire())
            reach.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    chosen = []
    y = die.yMin()
    while y < die.yMax():
        x = die.xMin()
        while x < die.xMax():
            box = (x, y, min(x + tile, die.xMax()), min(y + tile, die.yMax()))
            if any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1] for r in reach):
                chosen.append((max(box[0] - halo, die.xMin()), max(box[1] - halo, die.yMin()),
                               min(box[2] + halo, die.xMax()), min(box[3] + halo, die.yMax())))
            x += tile
        y += tile
    with open(path("_tiles.txt"), "w") as handle:
        for box in chosen:
            handle.write(" ".join(str(v) for v in box) + "\n")
    print(f"reroute: {len(chosen)} tiles of {tile / microns:.0f} um reached by {len(reach)} new wires")


def again():
    with open(path("_flagged.txt")) as handle:
        flagged = sorted({line.strip() for line in handle if line.strip()})
    if not flagged:
        fail("no flagged net for another round")
    db, block = load(path("_routed.odb"))
    for name in flagged:
        net = block.findNet(name)
        if net is None or net.isSpecial():
            fail(f"flagged net {name} is not a signal net of the routed database")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(path("_nets.txt"), "w") as handle:
        handle.write("\n".join(flagged) + "\n")
    odb.write_db(db, path("_edit.odb"))
    print(f"reroute: {len(flagged)} nets of the markers lose their wires for another round")


if MODE == "convert":
    convert()
elif MODE == "splice":
    splice()
elif MODE == "tiles":
    tiles()
elif MODE == "again":
    again()
else:
    fail(f"MODE={MODE} is not convert, splice, tiles or again")
