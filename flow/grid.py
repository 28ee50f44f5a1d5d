import os

import odb

# The grid with the west region's straps replaces the placement grid on the clock-tree database. Both were
# drawn on the same floorplan, and the supply nets' wiring and pins are copied shape by shape.
build = os.environ["BUILD"]
target = odb.dbDatabase.create()
odb.read_db(target, f"{build}/4_cts.odb")
source = odb.dbDatabase.create()
odb.read_db(source, f"{build}/2_2_pdn_west.odb")
block = target.getChip().getBlock()
tech = target.getTech()
source_block = source.getChip().getBlock()

for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    source_net = source_block.findNet(net_name)
    if net is None or source_net is None:
        raise SystemExit(f"no supply net {net_name}")
    for wire in list(net.getSWires()):
        odb.dbSWire_destroy(wire)
    shapes = 0
    for source_wire in source_net.getSWires():
        wire = odb.dbSWire_create(net, source_wire.getWireType())
        for box in source_wire.getWires():
            if box.isVia():
                source_via = box.getBlockVia()
                if source_via is None:
                    raise SystemExit(f"{net_name}: a technology via in the west grid")
                via = block.findVia(source_via.getName())
                if via is None:
                    via = odb.dbVia_create(block, source_via.getName())
                    if not source_via.hasParams():
                        raise SystemExit(f"{net_name}: via {source_via.getName()} has no parameters")
                    via.setViaParams(source_via.getViaParams())
                x, y = box.getViaXY()
                odb.dbSBox_create(wire, via, x, y, box.getWireShapeType())
            else:
                layer = tech.findLayer(box.getTechLayer().getName())
                odb.dbSBox_create(wire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())
            shapes += 1

    term = block.findBTerm(net_name)
    source_term = source_block.findBTerm(net_name)
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    for source_pin in source_term.getBPins():
        pin = odb.dbBPin_create(term)
        for box in source_pin.getBoxes():
            odb.dbBox_create(pin, tech.findLayer(box.getTechLayer().getName()), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pin.setPlacementStatus("FIRM")
    print(f"FLOW west grid {net_name}: {shapes} shapes, {len(source_term.getBPins())} taps")

odb.write_db(target, f"{build}/4_1_grid.odb")
