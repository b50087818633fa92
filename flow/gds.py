# GDS merge

import glob
import os
import sys

import klayout.db as db

platform_dir = os.path.abspath(os.environ["PLATFORM_DIR"])
build_dir = os.environ["BUILD_DIR"]
design = "seginus_dma"
def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")

# The SRAMs have no layout in the kit, so they stay empty cells, which sign-off takes as black boxes.
empty_allowed = ("fakeram_",)
signal_vias = ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67")

# Take the layer map from the platform's technology, with absolute LEF paths. The technology's own
# paths count from the DEF's folder, and a LEF that is not found drops every via without an error.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeram_256x128")]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: no LEF {path}")
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

# Read the routed layout
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"gds: {def_file} has no single top cell {design}")

# Empty the cells that came from LEF and have a drawn layout, so that the layout replaces them.
# Via cells made from the DEF stay as they are.
cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if not cell_gds:
    sys.exit("gds: no cell layouts in the platform")
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
cell_names = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for name in cell_names & drawn:
    layout.cell(name).clear()

# Merge the cells' layouts
for path in cell_gds:
    print(f"gds: merging {os.path.basename(path)}")
    layout.read(path)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that every used cell has a layout and that the signal vias came through
empty = sorted(name for name in cell_names if layout.cell(name).is_empty() and not name.startswith(empty_allowed))
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
via_counts = {name: 0 for name in signal_vias}
for instance in top.each_inst():
    name = instance.cell.name.removeprefix("VIA_")
    if name in via_counts and not instance.cell.is_empty():
        via_counts[name] += 1
for name, count in via_counts.items():
    print(f"gds: {count} {name} vias")
    if count == 0:
        sys.exit(f"gds: no {name} vias in the routes")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(cell_names)} cells")
