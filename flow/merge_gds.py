# GDS of the final layout: the DEF's wiring with the layout of the platform's cells.
# Run by KLayout with -rd platform=DIR -rd def_file=FILE -rd gds=FILE.

import os
import sys

import pya

top_name = "rqc"
# The SRAM has no layout in the platform and stays an empty cell, which sign-off takes
# as a black box
black_boxes = {"fakeram7_64x256"}

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# another folder then loses its vias with a warning only. Every LEF is named here in full.
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: no cell {top_name} in the DEF")

# Cells come from the platform's GDS in place of their LEF abstracts. The vias that
# the DEF reader makes are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(layout.cell(top_name))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, no GDS written")

merged.write(gds)
print(f"merge_gds: wrote {gds} with {merged.cells()} cells")
