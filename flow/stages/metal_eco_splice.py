"""Copy the touched nets' new wires from the routing session into the patched database.

The routing session reads the patched design from DEF, which encodes every wire afresh. Extraction follows the
encoding as well as the shapes, so the held nets keep the base database's own wires: only the touched nets'
wires are copied back, opcode by opcode, with instances, layers and vias found by name.
"""

import os
import sys

import odb

build_dir = os.environ.get("BUILD_DIR", "build/eco")


def load(path):
    if not os.path.exists(path):
        sys.exit(f"metal_eco_splice: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


patched = load(f"{build_dir}/7_eco_patched.odb")
routed = load(f"{build_dir}/7_eco_routed.odb")
target = patched.getChip().getBlock()
source = routed.getChip().getBlock()
tech = patched.getTech()
with open(f"{build_dir}/7_eco_touched.txt") as stream:
    touched = stream.read().split()
if not touched:
    sys.exit("metal_eco_splice: no touched net listed")


def target_via(via):
    copy = target.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(target, via.getName())
    for box in via.getBoxes():
        layer = tech.findLayer(box.getTechLayer().getName())
        odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def target_iterm(iterm):
    inst = target.findInst(iterm.getInst().getName())
    copy = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
    if copy is None:
        sys.exit(f"metal_eco_splice: no pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} in the patched design")
    return copy


def splice(name):
    source_net = source.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"metal_eco_splice: net {name} is missing on one side")
    if target_net.getWire() is not None:
        sys.exit(f"metal_eco_splice: net {name} still has its old wire in the patched design")
    source_wire = source_net.getWire()
    if source_wire is None:
        return 0
    wire = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    # The decoder gives no patch rectangle to Python, so patches are read from the raw wire, in order: a rect
    # opcode (14 under the opcode mask) followed by three operands.
    rects = [tuple(source_wire.getData(index + offset) for offset in range(4))
             for index in range(source_wire.length()) if source_wire.getOpcode(index) & 0x1F == 14]
    # colour opcodes (16 and 17) are not copied, so none may name a mask
    colours = [source_wire.getData(index) for index in range(source_wire.length())
               if source_wire.getOpcode(index) & 0x1F in (16, 17)]
    if any(colours):
        sys.exit(f"metal_eco_splice: net {name} has a mask colour, which the copy does not carry")
    decoder.begin(source_wire)
    encoder.begin(wire)
    junctions = {}
    operations = 0
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        operations += 1
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                source_rule = decoder.getRule()
                rule = target.findNonDefaultRule(source_rule.getName()) or tech.findNonDefaultRule(source_rule.getName())
                if rule is None:
                    sys.exit(f"metal_eco_splice: no rule {source_rule.getName()} in the patched design")
            if operation == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, wire_type, rule) if rule else encoder.newPath(layer, wire_type)
            elif operation == odb.dbWireDecoder.JUNCTION:
                junction = junctions[decoder.getJunctionValue()]
                encoder.newPath(junction, wire_type, rule) if rule else encoder.newPath(junction, wire_type)
            elif operation == odb.dbWireDecoder.SHORT:
                junction = junctions[decoder.getJunctionValue()]
                encoder.newPathShort(junction, layer, wire_type, rule) if rule \
                    else encoder.newPathShort(junction, layer, wire_type)
            else:
                junction = junctions[decoder.getJunctionValue()]
                encoder.newPathVirtualWire(junction, layer, wire_type, rule) if rule \
                    else encoder.newPathVirtualWire(junction, layer, wire_type)
        elif operation == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif operation == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif operation == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif operation == odb.dbWireDecoder.RECT:
            if not rects:
                sys.exit(f"metal_eco_splice: more patches decoded than stored on net {name}")
            encoder.addRect(*rects.pop(0))
        elif operation == odb.dbWireDecoder.ITERM:
            encoder.addITerm(target_iterm(decoder.getITerm()))
        elif operation == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif operation == odb.dbWireDecoder.RULE:
            sys.exit(f"metal_eco_splice: a rule without a path on net {name}")
        else:
            sys.exit(f"metal_eco_splice: unknown wire operation {operation} on net {name}")
    encoder.end()
    if rects:
        sys.exit(f"metal_eco_splice: {len(rects)} stored patches not decoded on net {name}")
    return operations


total = 0
for name in touched:
    total += splice(name)
odb.write_db(patched, f"{build_dir}/6_final.odb")
print(f"metal_eco_splice: {len(touched)} nets, {total} wire operations copied into {build_dir}/6_final.odb")
