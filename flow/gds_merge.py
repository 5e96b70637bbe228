# GDS merge
# Run as: klayout -zz -rd platform=DIR -rd in_def=FILE -rd out_gds=FILE -r gds_merge.py
import glob
import os
import pya

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# Name every LEF by its full path, since the technology's own paths count from the DEF's folder
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lefs += [os.path.join(lef_dir, macro + ".lef") for macro in ("fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

print("gds: reading", in_def)
layout = pya.Layout()
layout.read(in_def, options)

# Replace the cells' abstracts with their drawn views
# The macros have no drawn view in the PDK, so they keep their LEF abstracts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" in gds:
        continue
    print("gds: merging", os.path.basename(gds))
    layout.read(gds, merge)

# Keep the design's own tree only
top = layout.cell("lpu")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
print("gds: writing", out_gds)
layout.write(out_gds)
