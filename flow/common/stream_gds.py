# GDS of a routed DEF with the kit's cell layouts
# klayout -zz -r stream_gds.py -rd design=FINAL.def -rd output=FINAL.gds -rd platform=PLATFORM_DIR

import glob
import os
import pya

lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# The technology file's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning, so every LEF is named here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_64x256.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.each_child_cell()}

# The kit's cell layouts replace the LEF views of the same name. The fakeram
# macros have no layout in the kit and stay empty cells, which sign-off
# takes as black boxes.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
cell_files = sorted(glob.glob(os.path.join(gds_dir, "asap7sc7p5t_28_*_220121a.gds")))
for path in cell_files:
    layout.read(path, overwrite)

drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
# KLayout ends with 0 on sys.exit, so a fault is raised instead.
undrawn = sorted(name for name in used if name not in drawn and not name.startswith(("fakeram", "VIA_")))
if undrawn:
    raise RuntimeError("no layout in the kit for " + ", ".join(undrawn))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(output)
print("%s: %d instances of %d cells" % (output, top.child_instances(), len(used)))
