# Damaged GDS for the self-test of the hand-off checks
# Run as: klayout -zz -rd source=FILE -rd target=FILE -rd mode=outside|label -rd pin=NAME -r handoff_selftest_gds.py
# outside adds a metal shape east of the die; label moves the pin's label to the north edge.
import sys
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()
if mode == "outside":
    layer = layout.layer(19, 0)
    top.shapes(layer).insert(pya.DBox(box.right + 1.0, 10.0, box.right + 2.0, 11.0))
elif mode == "label":
    moved = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            if shape.text_string == pin:
                shape.dtext = pya.DText(pin, pya.DTrans(pya.DVector(100.0, box.top)))
                moved += 1
    if moved != 1:
        print("the label of %s was found %d times" % (pin, moved))
        sys.exit(1)
else:
    print("no mode %s" % mode)
    sys.exit(1)
layout.write(target)
