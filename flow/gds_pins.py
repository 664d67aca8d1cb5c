# Pin shapes the stream writer put only on a metal's pin datatype are copied to its drawing datatype,
# because the kit's rule decks read drawing shapes alone.
import klayout.db as db

PIN = 2
DRAWING = 0

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    drawing = layout.layer(info.layer, DRAWING)
    pins = db.Region(top.shapes(index))
    missing = pins - db.Region(top.begin_shapes_rec(drawing))
    top.shapes(drawing).insert(missing)
    copied += missing.count()
print(f"pins: {copied} pin shapes copied to drawing layers")
layout.write(target)
