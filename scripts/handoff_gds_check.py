# GDS read-back check
# Run as: klayout -zz -rd gds=FILE -rd pin_order=FILE -r handoff_gds_check.py
import sys
import pya

# Read the die size from the pin order
die = None
with open(pin_order) as lines:
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "die":
            die = (float(fields[1]), float(fields[2]))
if die is None:
    print("FAIL: %s gives no die size" % pin_order)
    sys.exit(1)

# Read the GDS and find its top cell
print("handoff: reading", gds, flush=True)
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lpu"]:
    print("FAIL: the top cells are %s, not lpu alone" % tops)
    sys.exit(1)

# Compare the outline with the die
# The merged GDS holds the die's boundary, so a shape outside the die widens the outline.
box = layout.top_cell().dbbox()
outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
print("handoff: lpu spans %.3f %.3f %.3f %.3f um with %d cells" % (outline + (layout.cells(),)))
if outline != (0.0, 0.0, die[0], die[1]):
    print("FAIL: the outline %s is not the die 0 0 %.3f %.3f" % (outline, die[0], die[1]))
    sys.exit(1)
print("PASS: lpu.gds reads back with the die as its outline")
