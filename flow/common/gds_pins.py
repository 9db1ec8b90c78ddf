# Pin shapes of the top cell copied from the pin purpose to the drawn metal
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
pin_purpose = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_purpose:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(metal).insert(shape)
        copied += 1
if copied == 0:
    raise RuntimeError("gds_pins.py: no pin shapes in " + top.name)
print(f"gds_pins: {copied} pin shapes of {top.name} copied to drawn metal")

# No time stamps, so that the same layout always gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
