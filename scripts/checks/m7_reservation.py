import bisect
import os
import sys

import odb
import openroad

db_file = os.environ.get("DB", "build/flow/ccu_top/final.odb")
failures = 0


def item(name, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} m7_reservation/{name}: {text}")
    failures += not passed


def first_few(names):
    names = list(names)
    return ", ".join(names[:5] + ([f"and {len(names) - 5} more"] if len(names) > 5 else []))


def um(value):
    return f"{value / dbu:.3f}"


# DATABASE
if not os.path.exists(db_file):
    item("database", False, f"{db_file} does not exist")
    sys.exit(1)
db = openroad.get_db()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
if block.getName() != "ccu_top":
    item("database", False, f"{db_file} holds {block.getName()}, not ccu_top")
    sys.exit(1)

# RESERVED TRACKS
# Tracks 0, 3, 6 ... of the M7 grid, as the grid script numbers them. Boxes
# are measured across and along the tracks, so a horizontal M7 would be
# judged the same way.
m7 = db.getTech().findLayer("M7")
grid = block.findTrackGrid(m7) if m7 else None
vertical = m7 is not None and m7.getDirection() == "VERTICAL"
tracks = list(grid.getGridX() if vertical else grid.getGridY()) if grid else []
if len(tracks) < 3:
    item("obstructions", False, f"{db_file} has {len(tracks)} M7 tracks, so no reservation can be judged")
    sys.exit(1)
reserved = tracks[::3]
half_width = m7.getWidth() // 2


def across(box):
    return (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())


def along(box):
    return (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())


# OBSTRUCTIONS
# Each reserved track needs routing obstructions on M7 that cover its whole
# width over the whole die. Fill and slot obstructions do not stop the router.
spans = {track: [] for track in reserved}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() != m7 or obstruction.isFillObstruction() or obstruction.isSlotObstruction():
        continue
    low, high = across(box)
    first = bisect.bisect_left(reserved, low + half_width)
    last = bisect.bisect_right(reserved, high - half_width)
    for track in reserved[first:last]:
        spans[track].append(along(box))

die_low, die_high = along(die)
uncovered = []
for track in reserved:
    reach = die_low
    for low, high in sorted(spans[track]):
        if low > reach:
            break
        reach = max(reach, high)
    if reach < die_high:
        uncovered.append(f"x {um(track)} um open from y {um(reach)} um")
item("obstructions", not uncovered,
     f"{len(reserved) - len(uncovered)} of {len(reserved)} reserved tracks of {len(tracks)} "
     f"obstructed over the whole die" + (f"; open: {first_few(uncovered)}" if uncovered else ""))

# WIRES
# Signal and clock shapes on M7, vias' M7 pads included, must keep the layer's
# minimum spacing from every reserved track.
clearance = half_width + m7.getSpacing()


def m7_spans(shape):
    """Extents of the shape's M7 boxes across the tracks."""
    if not shape.isVia():
        return [across(shape)] if shape.getTechLayer() == m7 else []
    via = shape.getTechVia() or (shape.getBlockVia() if isinstance(shape, odb.dbSBox) else shape.getVia())
    origin = shape.xMin() - via.getBBox().xMin() if vertical else shape.yMin() - via.getBBox().yMin()
    return [(origin + low, origin + high) for low, high in (across(box) for box in via.getBoxes() if box.getTechLayer() == m7)]


def close_to_track(span):
    low, high = span
    index = bisect.bisect_left(reserved, low - clearance + 1)
    return index < len(reserved) and reserved[index] < high + clearance


# The path iterator refills one shape object, so each shape is measured
# before the next is read.
routed = 0
checked = 0
offenders = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = 0
    spans = []
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                shapes += 1
                spans.extend(m7_spans(path_shape.shape))
    for swire in net.getSWires():
        for box in swire.getWires():
            shapes += 1
            spans.extend(m7_spans(box))
    routed += shapes > 0
    for span in spans:
        checked += 1
        if close_to_track(span):
            offenders[net.getName()] = offenders.get(net.getName(), 0) + 1

if routed == 0:
    if os.path.basename(db_file) == "final.odb":
        item("wires", False, f"{db_file} is a final database with no signal or clock wires")
    else:
        item("wires", True, f"{db_file} has no signal or clock wires (not routed yet), "
                            "so only the obstructions were checked and the wire half did not run")
else:
    item("wires", not offenders,
         f"{routed} routed signal and clock nets hold {checked} M7 shapes, {sum(offenders.values())} of them "
         f"closer than the {um(m7.getSpacing())} um spacing to a reserved track"
         + (f": {first_few(f'{name} ({count})' for name, count in offenders.items())}" if offenders else ""))

sys.exit(1 if failures else 0)
