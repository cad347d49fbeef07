import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# READER SETTINGS
# The platform's technology file gives the layer map, with pins on datatype 251. Its LEF
# paths count from the DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(kit, "lef", f"{macro}.lef")
              for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ROUTED DESIGN
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Reading the cells' GDS fills the empty cells that the DEF placed. The kit has no
# layout of its SRAMs, which stay empty and are checked as black boxes.
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

used = set(top.called_cells()) | {top.cell_index()}
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
missing = [name for name in empty if not name.startswith("fake")]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[0]}")
print(f"{len(used)} cells, empty: {', '.join(empty) if empty else 'none'}")

# Cells of the libraries that the design does not use are left out of the file.
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)
layout.write(gds_path)
print(f"wrote {gds_path}")
