# GDS of a routed DEF with the kit's cell layouts, and at the top the partitions' GDS
# klayout -zz -r stream_gds.py -rd design=FINAL.def -rd output=FINAL.gds -rd platform=PLATFORM_DIR
#   [-rd partitions='PARTITION.gds ...' -rd partition_lefs='PARTITION.lef ...']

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

# A partition's abstract gives its outline, from which the reader places a
# mirrored copy. Without it the outline is empty and such a copy lands a
# whole width or height off. The reader takes a relative LEF path from the
# DEF's folder, so the paths are made absolute.
partition_files = [os.path.abspath(path) for path in globals().get("partitions", "").split()]
abstract_files = [os.path.abspath(path) for path in globals().get("partition_lefs", "").split()]
if len(abstract_files) != len(partition_files):
    raise RuntimeError("%d partition GDS for %d abstracts" % (len(partition_files), len(abstract_files)))
options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + abstract_files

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

# Each partition's GDS takes the place of its abstract in the cell of its
# name. Its kit cells are those read above, so cells already drawn are kept,
# and the partition's own cells are added.
die = top.bbox()
filled_names = []
keep = pya.LoadLayoutOptions()
keep.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in partition_files:
    if not os.path.isfile(path):
        raise RuntimeError("no partition GDS " + path)
    library = pya.Layout()
    library.read(path)
    name = library.top_cell().name
    if name not in used:
        raise RuntimeError("%s: its top cell %s is not placed in the design" % (path, name))
    placeholder = layout.cell(name)
    placeholder.clear()
    placeholder.ghost_cell = True
    layout.read(path, keep)
    filled = layout.cell(name)
    if filled is None or filled.is_empty():
        raise RuntimeError("%s: cell %s is still empty" % (path, name))
    drawn |= {cell.name for cell in library.each_cell()}
    print("%s: %s with %d instances" % (path, name, filled.child_instances()))
    filled_names.append(name)

# Placed partitions lie inside the die and apart from each other, as a copy
# placed by a wrong outline would not.
placed = [inst.bbox() for inst in top.each_inst() if inst.cell.name in filled_names]
for index, box in enumerate(placed):
    if not die.contains(box.p1) or not die.contains(box.p2):
        raise RuntimeError("a partition at %s reaches out of the die %s" % (box, die))
    for other in placed[index + 1:]:
        if box.overlaps(other):
            raise RuntimeError("partitions at %s and %s overlap" % (box, other))

# KLayout ends with 0 on sys.exit, so a fault is raised instead.
undrawn = sorted(name for name in used if name not in drawn and not name.startswith(("fakeram", "VIA_")))
if undrawn:
    raise RuntimeError("no layout in the kit for " + ", ".join(undrawn))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(output)
print("%s: %d instances of %d cells" % (output, top.child_instances(), len(used)))
