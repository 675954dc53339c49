# GDS merge

import os
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_out = os.environ["GDS"]
lef_dir = os.path.join(platform_dir, "lef")
macro_masters = ["fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]

# Take the reader options and layer map from the platform's technology
# Its LEF paths are relative and would be looked up beside the DEF, which loses every via
# without an error, so the LEFs are named here by full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefdef.lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefdef.lef_files += [os.path.join(lef_dir, f"{macro}.lef") for macro in macro_masters]
lefdef.read_lef_with_def = False

# Make every cell an empty placeholder for its layout
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

# Read the routed design
print(f"merge_gds: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: top cell {top.name}, {layout.cells()} cells", flush=True)

# Fill the placeholders from the kit's cell layouts
for vt in ("L", "R", "SL"):
    gds_file = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"merge_gds: reading {gds_file}", flush=True)
    layout.read(gds_file)

# Check that only the memories stay empty
# The kit ships the memory macros as abstracts only, so they stand as empty cells of their own names.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in macro_masters or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    missing.append(cell.name)
if missing:
    print(f"merge_gds: {len(missing)} cells have no layout, first {sorted(missing)[:10]}", flush=True)
    sys.exit(1)

# Drop the kit cells that no instance uses
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write the merged GDS without dates
# The library and structure headers would otherwise carry the time of writing, and no two builds
# of one layout would be the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"merge_gds: wrote {gds_out}", flush=True)
