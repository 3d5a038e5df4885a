# ----------------------------------------------------------------------------
# fragile_pins.py : routed nets landing off their pins' access points
# ----------------------------------------------------------------------------

# The detailed router loads a routed net into a routing window when one of
# its wire ends lies on a pin inside that window, and then stops with
# DRT-1231 if none of the pin's access points lies inside it. Pins with an
# M2 shape (the scan flops' D, SI and SE) are reached on that shape up to a
# micron from their access point, so the ECO's route met such a stop on
# nets it never touched. This lists the nets with a wire end on a pin's M2
# shape in another global-route cell than all of the pin's preferred
# access points; the ECO stage routes them again from their guides.

import bisect
import os
import sys

import odb
from openroad import Tech

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

build    = os.environ["TOP_BUILD"]
stage    = os.environ.get("FRAGILE_STAGE", "5_2_route")
output   = os.environ.get("FRAGILE_OUTPUT", os.path.join(build, "reports", "fragile_nets.txt"))
platform = os.environ["PLATFORM"]

tech = Tech()
db = tech.getDB()
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in os.environ["VT_LIST"].split()]
lefs += [os.path.join(platform, "lef", macro + ".lef")
         for macro in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32")]
lefs.append(os.path.join(build, "mcw_part_routing.lef"))
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit("fragile_pins: missing %s" % lef)
    odb.read_lef(db, lef)
odb.read_db(db, os.path.join(build, stage + ".odb"))
block = db.getChip().getBlock()

grid = block.getGCellGrid()
grid_x = sorted(grid.getGridX())
grid_y = sorted(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    sys.exit("fragile_pins: the database has no global-route grid")

# ----------------------------------------------------------------------------
# Global-route cells
# ----------------------------------------------------------------------------

def grid_cell(value, lines):
    index = bisect.bisect_right(lines, value) - 1
    return index, value in lines


def same_cell(point, other):
    for a, b, lines in ((point[0], other[0], grid_x), (point[1], other[1], grid_y)):
        cell_a, on_line_a = grid_cell(a, lines)
        cell_b, on_line_b = grid_cell(b, lines)
        if cell_a != cell_b or on_line_a or on_line_b:
            return False
    return True

# ----------------------------------------------------------------------------
# Pins and wire ends
# ----------------------------------------------------------------------------

def m2_pins(net):
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "M2":
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                shapes.append((min(low.x(), high.x()), min(low.y(), high.y()),
                               max(low.x(), high.x()), max(low.y(), high.y())))
        if not shapes:
            continue
        points = []
        for access in iterm.getPrefAccessPoints():
            x, y = access.getPoint()
            point = odb.Point(x, y)
            transform.apply(point)
            points.append((point.x(), point.y()))
        pins.append((inst.getName() + "/" + iterm.getMTerm().getName(), shapes, points))
    return pins


def wire_points(wire):
    points = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        points.append((path.point.x(), path.point.y()))
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            points.append((shape.point.x(), shape.point.y()))
    return points

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

fragile = []
pins_read = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    pins = m2_pins(net)
    if not pins:
        continue
    ends = wire_points(net.getWire())
    for name, shapes, access in pins:
        pins_read += 1
        touching = [end for end in ends
                    if any(x0 <= end[0] <= x1 and y0 <= end[1] <= y1 for x0, y0, x1, y1 in shapes)]
        if not access:
            if touching:
                fragile.append((net.getName(), name, "no preferred access point"))
            continue
        far = [end for end in touching if not any(same_cell(end, point) for point in access)]
        if far:
            fragile.append((net.getName(), name, "wire end %d %d, access point %d %d" % (far[0] + access[0])))

if not pins_read:
    sys.exit("fragile_pins: no pin with an M2 shape on a routed net")

os.makedirs(os.path.dirname(output), exist_ok=True)
with open(output, "w") as handle:
    handle.write("# net pin reason, written by flow/mcw_top/fragile_pins.py from %s.odb\n" % stage)
    for net, pin, reason in fragile:
        handle.write("%s %s %s\n" % (net, pin, reason))
nets = len({net for net, _, _ in fragile})
print("fragile_pins: %d pins with M2 shapes read, %d reached off their access point's cell, on %d nets"
      % (pins_read, len(fragile), nets))
