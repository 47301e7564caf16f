# PRS engine GDS merge

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1], sys.argv[2]
top_name = os.environ["DESIGN_NAME"]
bank_macro = os.environ.get("BANK_MACRO", "fakeram_256x64")

# Read the routed DEF with the platform's layer map
# The technology's LEF paths count from the DEF's folder, so they are given here by absolute path,
# or the signal vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{bank_macro}.lef")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave out the DEF's placement blockages, such as the banks' halos, which reach past the die and have no layer in the kit
options.lefdef_config.produce_placement_blockages = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge: no cell {top_name} in {def_file}")
print(f"merge: read {def_file}, {layout.cells()} cells")

# Replace each cell's abstract by its layout
# The banks have no layout in the kit and keep the abstract of their LEF, which sign-off takes as a black box.
# The DEF reader draws each via as a cell of its own, named VIA_ and the via.
used = {layout.cell(index).name for index in top.each_child_cell()}
used = {name for name in used if not name.startswith("VIA_")}
replaced = set()
for vt in ("L", "R", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in library.each_cell():
        if cell.name not in used or cell.name in replaced:
            continue
        target = layout.cell(cell.name)
        target.clear_shapes()
        target.clear_insts()
        target.copy_tree(cell)
        replaced.add(cell.name)
missing = sorted(used - replaced)
print(f"merge: {len(replaced)} cells from the kit's layout, abstracts kept for {', '.join(missing) or 'none'}")
if any(not name.startswith("fakeram") for name in missing):
    sys.exit("merge: cells without a layout: " + ", ".join(missing))

# Write the merged layout
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds_file)
print(f"merge: wrote {gds_file}")
