# GDS read-back check
# Run as: klayout -zz -rd gds=FILE -rd pin_order=FILE -rd die="WIDTH HEIGHT" -rd layers=LYT -r handoff_gds_check.py
# The GDS must have lpu as its only top cell, the planned die as its outline, and a label for every signal pin of
# the pin order on the pin's layer, edge and position, and the supply labels on M9.
import os
import re
import sys
import pya

failures = []


def fail(message):
    print("FAIL: %s" % message, flush=True)
    failures.append(message)


def stop(message):
    print("FAIL: %s" % message, flush=True)
    sys.exit(1)


# Read the planned die
try:
    plan = tuple(round(float(value), 3) for value in die.split())
except (NameError, ValueError):
    stop("no planned die size was given (-rd die='WIDTH HEIGHT')")
if len(plan) != 2:
    stop("the planned die '%s' is not a width and a height" % die)

# Read the pin order: the die line and the signal pins
pins = {}
order_die = None
try:
    lines = open(pin_order).read().splitlines()
except (NameError, OSError) as error:
    stop("cannot read the pin order: %s" % error)
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    try:
        if fields[0] == "die" and len(fields) == 3 and order_die is None:
            order_die = (round(float(fields[1]), 3), round(float(fields[2]), 3))
        elif fields[0] in ("west", "east") and len(fields) in (5, 6) and fields[4] not in pins:
            pins[fields[4]] = (fields[0], float(fields[1]), fields[2])
        elif fields[0] not in ("core", "supply"):
            raise ValueError
    except ValueError:
        stop("%s line %d is not understood: %s" % (pin_order, number, line))
if order_die is None or not pins:
    stop("%s gives no die size or no signal pins" % pin_order)
if order_die != plan:
    fail("the pin order's die %.3f by %.3f um is not the planned %.3f by %.3f um" % (order_die + plan))

# Read the label layers of the kit's layer map
try:
    labels = {name: (int(layer), int(datatype)) for name, layer, datatype in
              re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", open(layers).read())}
except (NameError, OSError) as error:
    stop("cannot read the kit's layer map: %s" % error)
if "M9" not in labels:
    stop("the layer map %s gives no label layers" % layers)

# Read the GDS and find its top cell
try:
    if not os.path.isfile(gds):
        stop("no GDS at %s" % gds)
except NameError:
    stop("no GDS was given (-rd gds=FILE)")
print("handoff: reading", gds, flush=True)
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lpu"]:
    stop("the top cells are %s, not lpu alone" % tops)
top = layout.top_cell()

# Compare the outline with the planned die
# The merged GDS holds the die's boundary, so a shape outside the die widens the outline.
box = top.dbbox()
outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
print("handoff: lpu spans %.3f %.3f %.3f %.3f um with %d cells" % (outline + (layout.cells(),)), flush=True)
if outline != (0.0, 0.0) + plan:
    fail("the outline %s is not the planned die 0 0 %.3f %.3f" % (outline, plan[0], plan[1]))

# Compare the pin labels of the top cell with the pin order
found = {}
for layer_name, (layer, datatype) in labels.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        found.setdefault(text.string, []).append((layer_name, text.x, text.y))
placed = 0
for name, (edge, position, layer) in pins.items():
    spots = found.pop(name, [])
    if len(spots) != 1:
        fail("pin %s has %d labels in the GDS" % (name, len(spots)))
        continue
    label_layer, x, y = spots[0]
    label_edge = "west" if x < 0.1 else "east" if x > plan[0] - 0.1 else "inside"
    if y <= 0.0 or y >= plan[1]:
        label_edge = "north or south"
    if (label_edge, label_layer) != (edge, layer) or abs(y - position) > 0.0015:
        fail("the label of %s is %s %s at %.3f %.3f, the pin order's %s %s at y %.3f"
             % (name, label_edge, label_layer, x, y, edge, layer, position))
        continue
    placed += 1
print("handoff: %d of %d signal pin labels on their edge, layer and position" % (placed, len(pins)), flush=True)
for net in ("VDD", "VSS"):
    spots = found.pop(net, [])
    if not spots or any(spot[0] != "M9" for spot in spots):
        fail("the supply %s has no label or a label off M9: %s" % (net, spots))
for name in sorted(found)[:10]:
    fail("the label %s is not a pin of the pin order" % name)

if failures:
    print("FAIL: %d faults in lpu.gds" % len(failures))
    sys.exit(1)
print("PASS: lpu.gds reads back with the planned die as its outline and every pin label in place")
