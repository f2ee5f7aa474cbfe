import os

import pya


# klayout ends with status 0 on sys.exit, so a failure is raised
def fail(message):
    raise RuntimeError(f"gds: {message}")


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", sram + ".lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]

# layout from the DEF
# The LEFs are named here with full paths. The technology's own list counts from the DEF's folder,
# and a LEF that is not found only costs the signal vias, with a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    fail(f"the DEF's top cell is {top.name}, expected {top_name}")

# cell layouts in place of their LEF abstracts
masters = {layout.cell(index).name for index in top.each_child_cell()}
drawn = set()
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    names = {cell.name for cell in library.each_cell()}
    for name in masters & names:
        layout.cell(name).clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(gds, merge)
    drawn |= names

# every LEF macro in use needs a layout; the DEF reader's via cells have none
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros |= {line.split()[1] for line in text if line.startswith("MACRO ")}
missing = sorted(masters & macros - drawn)
empty = sorted(name for name in masters & drawn if layout.cell(name).bbox().empty())
if missing or empty:
    fail(f"no layout for {', '.join(missing + empty)}")

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_out)
print(f"gds: {gds_out} with {len(masters)} masters, top {top.name}")
