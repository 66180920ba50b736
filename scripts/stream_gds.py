# GDS of the final layout: the routed DEF with the kit's cell and macro layouts
import glob
import os
import re
import sys

import pya

kit = os.path.abspath("build/kit")
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
top_name = "pulse_compressor"

# DEF reader
# The .lyt's LEF paths count from the DEF's folder, and a GDS streamed from elsewhere
# silently loses its vias, so every LEF is named here with its full path.
technology = pya.Technology()
technology.load(f"{kit}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{kit}/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = [f"{kit}/lef/sg13g2_tech.lef", f"{kit}/lef/sg13g2_stdcell.lef"] + \
    sorted(glob.glob(f"{kit}/lef/RM_*.lef"))

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# Cell layouts
# The abstracts that the DEF brought in are emptied and filled from the kit's GDS.
# Vias that the DEF defines are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [f"{kit}/gds/sg13g2_stdcell.gds"] + sorted(glob.glob(f"{kit}/gds/RM_*.gds")):
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Checks
# The SRAM layouts hold a few empty placeholder cells. Any other empty cell is a
# master without a layout.
errors = 0
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                          r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
for cell in result.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1

# TopMetal2 carries the chip grid, so the block draws nothing on it
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer == 134 and not result_top.begin_shapes_rec(index).at_end():
        print(f"stream_gds: shapes on TopMetal2 ({info.layer}/{info.datatype})")
        errors += 1

if errors:
    sys.exit(1)
result.write(gds_path)
print(f"stream_gds: {gds_path}, {sum(1 for _ in result.each_cell())} cells")
