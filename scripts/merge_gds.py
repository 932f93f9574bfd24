# Merge a block's GDS into the top's GDS

# Usage: klayout -zz -rd top_gds=TOP.gds -rd block_gds=BLOCK.gds -rd block_cell=NAME
#        -rd out_gds=OUT.gds -r scripts/merge_gds.py
import klayout.db as db

layout = db.Layout()
layout.read(top_gds)
block = db.Layout()
block.read(block_gds)

# Rename the top's own cells that share a name with a cell of the block, such as the router's
# via cells. Reading the block would otherwise merge the two into one cell, and the block's
# layout would no longer match its library.
kit_suffixes = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
renamed = 0
for cell in layout.each_cell():
    if cell.name == block_cell or cell.name.endswith(kit_suffixes):
        continue
    if block.cell(cell.name) is not None:
        cell.name = "pgdir_top_" + cell.name
        renamed += 1
print(f"merge_gds: renamed {renamed} top cells that the block also has")

# Read the block over the top, so that its cells replace the empty placeholder and the equal kit cells
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(block_gds, options)
placeholder = layout.cell(block_cell)
if placeholder is None or placeholder.bbox().empty():
    raise SystemExit(f"merge_gds: {block_cell} is empty after the merge")

# Write zero dates in BGNLIB and BGNSTR, so that two builds of one layout give the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"merge_gds: wrote {out_gds} with {block_cell} from {block_gds}")
