"""Routed DEF to GDS with the cells' own layout; KLayout runs it with -rd for each input"""

# A failure raises, because KLayout ends with 0 on sys.exit.

import os

import klayout.db as db

# Set by -rd on the command line
technology_file, lef_files, cell_gds_files = technology, lefs, cells
black_box_masters, design_name, def_file, gds_file = black_boxes, design, def_in, gds_out

technology_db = db.Technology()
technology_db.load(os.path.abspath(technology_file))
options = technology_db.load_layout_options
lefdef = options.lefdef_config

# The LEF paths are given whole, because the technology file counts its own from the DEF's folder.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds_files.split()]
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(os.path.abspath(def_file), options)
if not layout.has_cell(design_name):
    raise RuntimeError(f"{design_name} is not in {def_file}")
top = layout.cell(design_name)

# Black boxes
# Macros without a layout of their own are streamed as empty cells, so that their LEF abstract
# does not stand in the GDS as drawn metal.
empty_masters = set(black_box_masters.split())
for cell in layout.each_cell():
    if cell.name in empty_masters:
        cell.clear_shapes()
        cell.ghost_cell = False

# Hardened blocks
# A block's own GDS (-rd blocks, optional) replaces its LEF abstract. Cells that the block shares
# with the top keep the definition already read, so each is streamed once.
block_gds_files = globals().get("blocks", "").split()
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in block_gds_files:
    block_layout = db.Layout()
    block_layout.read(os.path.abspath(path))
    block_name = block_layout.top_cell().name
    if not layout.has_cell(block_name):
        raise RuntimeError(f"{block_name} of {path} is not placed in {design_name}")
    placeholder = layout.cell(block_name)
    placeholder.clear_shapes()
    placeholder.ghost_cell = True
    layout.read(os.path.abspath(path), reading)
    if placeholder.bbox().empty():
        raise RuntimeError(f"{block_name} took no layout from {path}")

# Every other cell under the top must come from a GDS file.
missing = sorted({layout.cell(index).name for index in top.called_cells()
                  if layout.cell(index).bbox().empty() and layout.cell(index).name not in empty_masters})
if missing:
    raise RuntimeError(f"cells without layout: {', '.join(missing[:20])}")

saving = db.SaveLayoutOptions()
saving.format = "GDS2"
saving.write_context_info = False
top.write(os.path.abspath(gds_file), saving)
print(f"wrote {gds_file}: {top.child_instances()} instances, black boxes {' '.join(sorted(empty_masters)) or 'none'}, "
      f"blocks {' '.join(block_gds_files) or 'none'}")
