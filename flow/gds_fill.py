# Activ and GatPoly tiles, and metal fill on Metal2 to Metal5, wherever the kit's fill rules leave room.
# The kit's metal fill keeps 1.5 to 2 um between its squares and leaves the logic windows under the
# 25% metal density that its deck asks for, and its Activ step takes too long on a die of this size.
import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
um = 1.0 / layout.dbu


def scaled(value):
    return int(round(value * um))


def fill_cell(name, shapes):
    """A cell holding boxes of (layer, datatype, x0, y0, x1, y1) in um."""
    cell = layout.create_cell(name)
    for number, datatype, x0, y0, x1, y1 in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.Box(scaled(x0), scaled(y0), scaled(x1), scaled(y1)))
    return cell


def fill(area, cell, width, height):
    """Places the fill cell in arrays over area and returns how many copies went in."""
    top.fill_region(area, cell.cell_index(), db.Box(0, 0, scaled(width), scaled(height)), None)
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


# inside the seal ring, with 5 um to spare
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inner = (seal.holes() if not seal.is_empty() else db.Region(top.bbox())).sized(-scaled(5.0))

# every placed cell, pad and macro keeps the front-end tiles 1.1 um away, so no rule inside a cell is met
# (vias of the router are cells too, and hold metal alone)
outlines = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if not name.startswith(("VIA", "sealring")):
        outlines.insert(instance.bbox())
free = inner - outlines.sized(scaled(1.1))

# a row of Activ tiles and a row of GatPoly tiles, 1.1 um apart (AFil.b 0.42, GFil.c 0.8, GFil.d 1.1)
pair = fill_cell("inb_fill_activ_poly", [(1, 22, 0.0, 0.0, 4.0, 3.4), (5, 22, 0.0, 4.5, 3.6, 7.1)])
count = fill(free, pair, 4.42, 8.2)
print(f"fill: {count} Activ and GatPoly pairs, {count * 13.6:.0f} um2 Activ, {count * 9.36:.0f} um2 GatPoly")

# metal fill 0.42 um from the drawn metal and from each other (MxFil.a1, MxFil.b); pads keep theirs
pads = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if instance.cell.is_proxy() or name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())

# The SRAMs draw nothing above Metal4, so Metal5 squares go over them between the grid's straps, where the
# bank's windows were short of Metal5.
shapes = {30: (1.0, 1.0), 50: (1.0, 1.0), 67: (1.0, 1.0)}
for number, (width, height) in shapes.items():
    drawn = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(number, 0)))
    hard = pads if number == 67 else pads + macros
    blocked = drawn.sized(scaled(0.42)) + hard.sized(scaled(0.42)) + db.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    piece = fill_cell(f"inb_fill_metal_{number}", [(number, 22, 0.21, 0.21, 0.21 + width, 0.21 + height)])
    count = fill(inner - blocked, piece, width + 0.42, height + 0.42)
    print(f"fill: {count} pieces of {width:g} by {height:g} um on layer {number}/22, {count * width * height:.0f} um2")


def opened(region, width):
    """The parts of a region that a square of the given width can sweep."""
    return region.sized(-scaled(width / 2)).sized(scaled(width / 2))


# Over the logic the gaps between the upright Metal2 wires are mostly too narrow for a grid of bars.
# Open areas, where a 3 um square fits, still take 1 by 2 um bars at 58%, to stay under the 75% maximum
# of a window. The narrow gaps take the free shape itself, at least 1 um wide (M2Fil.a1) and cut every
# 5 um with 0.42 um between the pieces (M2Fil.a2, M2Fil.b).
metal2 = layout.layer(10, 0)
metal2_fill = layout.layer(10, 22)
drawn = db.Region(db.RecursiveShapeIterator(layout, top, metal2))
blocked = drawn.sized(scaled(0.42)) + (pads + macros).sized(scaled(0.42)) + db.Region(top.begin_shapes_rec(layout.layer(10, 23)))
free = inner - blocked
wide = opened(free, 3.0)
bar = fill_cell("inb_fill_metal_10", [(10, 22, 0.21, 0.21, 1.21, 2.21)])
count = fill(wide, bar, 1.42, 2.42)
print(f"fill: {count} bars of 1 by 2 um on layer 10/22 in open areas, {count * 2.0:.0f} um2")

tiles = db.Region()
box = inner.bbox()
for x in range(box.left, box.right, scaled(5.0)):
    for y in range(box.bottom, box.top, scaled(5.0)):
        tiles.insert(db.Box(x, y, x + scaled(4.58), y + scaled(4.58)))
narrow = opened(free - wide.sized(scaled(0.42)), 1.0)
pieces = opened(narrow & tiles, 1.0)

# pieces that touch only at a corner, or leave a notch, are dropped rather than mended
faults = db.Region()
for pairs in (pieces.width_check(scaled(1.0)), pieces.space_check(scaled(0.42)), drawn.separation_check(pieces, scaled(0.42))):
    faults += pairs.polygons(1)
if not faults.is_empty():
    pieces -= pieces.interacting(faults)
top.shapes(metal2_fill).insert(pieces)
print(f"fill: {pieces.count()} pieces on layer 10/22 in narrow gaps, {pieces.area() / um / um:.0f} um2, "
      f"{faults.count()} faults dropped")

layout.write(target)
