# Run as: openroad -python -no_init -exit scripts/layout_geometry.py ODB JSON [BLOCK_ODB ...]
# Writes the die, blocks, macros, spare groups, blockages and spine straps of a routed database for
# scripts/layout_picture.py. The databases of hardened blocks, when named, place their macros and spare
# groups too.
import json
import os
import re
import sys

import odb

strap_layer = "M7"


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(rect, dbu):
    return [round(value / dbu, 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def plain(name):
    return name.replace("\\", "")


def block_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def spare_groups(block):
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    for inst in block.getInsts():
        group = re.match(r"spare_(g\d+)_", inst.getName())
        if group:
            groups.setdefault(group.group(1), []).append(microns(inst.getBBox(), dbu))
    return {name: [min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes)]
            for name, boxes in sorted(groups.items())}


# The Python binding of dbTransform.apply takes no Rect, so a lower level's die is laid on the instance's
# box by the instance's orientation, as the GDS merge lays it.
def placed(box, die, frame, orient):
    width, height = die[2] - die[0], die[3] - die[1]
    flips = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}[orient]
    xs = [box[0] - die[0], box[2] - die[0]]
    ys = [box[1] - die[1], box[3] - die[1]]
    if flips[0]:
        xs = [width - x for x in xs]
    if flips[1]:
        ys = [height - y for y in ys]
    return [round(frame[0] + min(xs), 3), round(frame[1] + min(ys), 3),
            round(frame[0] + max(xs), 3), round(frame[1] + max(ys), 3)]


block = read(sys.argv[1])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
lower = {}
for path in sys.argv[3:]:
    level = read(path)
    lower[level.getName()] = level

# blocks, macros and spare groups
blocks = []
macros = []
spares = [{"name": name, "box": box} for name, box in spare_groups(block).items()]
for inst in block_instances(block):
    master = inst.getMaster().getName()
    box = microns(inst.getBBox(), dbu)
    if master not in lower:
        macros.append({"name": plain(inst.getName()), "master": master, "box": box})
        continue
    blocks.append({"name": plain(inst.getName()), "master": master, "orient": inst.getOrient(), "box": box})
    level = lower[master]
    level_dbu = level.getDbUnitsPerMicron()
    for macro in block_instances(level):
        where = placed(microns(macro.getBBox(), level_dbu), microns(level.getDieArea(), level_dbu), box,
                       inst.getOrient())
        macros.append({"name": plain(inst.getName() + "/" + macro.getName()), "master": macro.getMaster().getName(),
                       "box": where})
    for name, group in spare_groups(level).items():
        where = placed(group, microns(level.getDieArea(), level_dbu), box, inst.getOrient())
        spares.append({"name": plain(inst.getName() + "/" + name), "box": where})

# spine
# The spine is the span of the die that no block covers across, between the west and the east blocks.
spine = None
covered = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts()
                 if inst.getMaster().getName() in lower)
if covered:
    gaps = []
    edge = die.xMin()
    for low, high in covered:
        if low > edge:
            gaps.append((edge, low))
        edge = max(edge, high)
    inner = [gap for gap in gaps if gap[0] > die.xMin()]
    if inner:
        low, high = max(inner, key=lambda gap: gap[1] - gap[0])
        spine = [round(value / dbu, 3) for value in (low, die.yMin(), high, die.yMax())]

# straps
straps = []
if spine:
    low, high = round(spine[0] * dbu), round(spine[2] * dbu)
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != strap_layer:
                    continue
                if wire.xMin() >= low and wire.xMax() <= high:
                    straps.append({"net": net.getName(), "layer": strap_layer, "box": microns(wire, dbu)})

# blockages
placement = [{"box": microns(blockage.getBBox(), dbu), "soft": bool(blockage.isSoft())}
             for blockage in block.getBlockages()]
routing = [{"layer": shape.getTechLayer().getName(), "box": microns(shape, dbu)}
           for shape in (obstruction.getBBox() for obstruction in block.getObstructions())]

geometry = {"design": block.getName(), "die": microns(die, dbu), "blocks": blocks, "macros": macros,
            "spare_groups": spares, "spine": spine, "straps": straps, "placement_blockages": placement,
            "routing_blockages": routing}
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
with open(sys.argv[2], "w") as output:
    json.dump(geometry, output, indent=1)
print(f"{block.getName()}: {len(blocks)} blocks, {len(macros)} macros, {len(spares)} spare groups, "
      f"{len(straps)} straps, {len(placement)} placement and {len(routing)} routing blockages in {sys.argv[2]}")
