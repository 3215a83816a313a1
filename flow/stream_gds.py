# Routed DEF to GDS

import os
import re
import sys
import tempfile

import klayout.db as db

# Script variables given with -rd
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
technology_file = globals()["technology_file"]
lef_files = globals()["lef_files"].split()
cell_gds_files = globals()["cell_gds_files"].split()
allow_empty = globals().get("allow_empty", "")


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# Take the layer map and reader settings from the platform's technology
# The technology names its LEF by a path that counts from the DEF's folder,
# so a DEF read from anywhere else would lose its vias with only a warning.
# The LEF list is therefore replaced by absolute paths.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True

# Keep the cells as instances of their drawn layouts
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds_files
via_prefix = config.via_cellname_prefix
options.lefdef_config = config

missing_files = [name for name in lef_files + cell_gds_files if not os.path.isfile(name)]
if missing_files:
    fail(f"no such file: {', '.join(missing_files)}")

# Read the DEF with the reader's warnings caught
# A via or cell that the LEF does not define is only a warning to the
# reader, which prints it on the standard output, so every warning but the
# note on the DEF's units fails the stream.
layout = db.Layout()
print(f"stream: reading {def_file}")
sys.stdout.flush()
sys.stderr.flush()
saved = {number: os.dup(number) for number in (1, 2)}
with tempfile.TemporaryFile(mode="w+") as caught:
    for number in saved:
        os.dup2(caught.fileno(), number)
    try:
        layout.read(def_file, options)
    finally:
        for number, copy in saved.items():
            os.dup2(copy, number)
            os.close(copy)
    caught.seek(0)
    warnings = [line.strip() for line in caught if line.strip()]
units_note = "DEF UNITS does not match reader DBU"
for line in warnings:
    if units_note in line:
        print(f"stream: {line}")
warnings = [line for line in warnings if units_note not in line]
if warnings:
    for line in warnings[:10]:
        print(f"stream: {line}")
    fail(f"{len(warnings)} warnings while reading the DEF")

top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells, expected one")
top = top_cells[0]

# Check that every placed cell has its drawn layout
# A cell that came from its LEF alone has no layout of its own. Vias are
# placed as cells of their own and are counted apart.
placed = {}
for instance in top.each_inst():
    placed[instance.cell_index] = placed.get(instance.cell_index, 0) + 1
empty = []
via_instances = 0
for index, count in placed.items():
    cell = layout.cell(index)
    if cell.name.startswith(via_prefix):
        via_instances += count
        continue
    if cell.bbox().empty() or cell.is_ghost_cell():
        if not (allow_empty and re.fullmatch(allow_empty, cell.name)):
            empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
print(f"stream: {len(placed)} cells and vias, {top.child_instances()} instances, {via_instances} of them vias")

# Check that the routing and its vias came through
if via_instances == 0:
    fail("the DEF's vias are missing, so the technology LEF was not read")
wire_shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
if wire_shapes == 0:
    fail("the top cell holds no wires")
print(f"stream: {wire_shapes} shapes in the top cell")

layout.write(gds_file)
print(f"stream: written to {gds_file}")
