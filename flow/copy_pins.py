# Pin shapes for DRC

import pya

layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)

# Copy the top cell's pin shapes on li1 and met1 to met5 to the drawing
# datatype. Other layers carry pin markers on datatype 16 as well (nwell on
# 64/16), which must not become drawn shapes.
METALS = {67, 68, 69, 70, 71, 72}
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in METALS:
        continue
    drawing = layout.layer(info.layer, 20)
    for shape in top_cell.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(drawing).insert(shape)
            copied += 1
    print(f"copy_pins: layer {info.layer}/16 to {info.layer}/20")

layout.write(out_gds)
print(f"copy_pins: {copied} pin shapes copied, wrote {out_gds}")
