# ===========================================================================
# merge_gds.py -- stream the final DEF with the cells' layouts
# ===========================================================================

# Run as: klayout -zz -r scripts/merge_gds.py -rd tech=LYT -rd def=DEF
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd top=NAME -rd out=GDS
#   -rd empty=REGEX
# The layer map is the platform's. LEF paths are given whole, because the
# technology file names them relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning.

import re
import sys

import klayout.db as db

# These names come from klayout's -rd options
settings = {name: globals().get(name, "") for name in ("tech", "def", "lefs", "gds", "top", "out", "empty")}
missing = [name for name in ("tech", "def", "lefs", "gds", "top", "out") if not settings[name]]
if missing:
    sys.exit(f"merge_gds: missing settings {', '.join(missing)}")

technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

# DEF with the cells as abstracts
layout = db.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"merge_gds: no cell {settings['top']} in {settings['def']}")

# Cell abstracts are emptied and filled from the kit's layouts. The vias that
# the DEF reader made stay, as they are the design's own geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in settings["gds"].split():
    layout.read(path)

# Pin shapes of the ports are drawn metal too, so that the metal of each
# port reaches its edge in the drawn layers
pin_datatype = options.lefdef_config.pins_datatype
routing_datatype = options.lefdef_config.routing_datatype
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, routing_datatype)
    top.shapes(drawn).insert(top.shapes(index))

# Only the top cell and what it instantiates are written
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(settings["top"])
result_top.copy_tree(top)

allowed = re.compile(settings["empty"]) if settings["empty"] else None
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"merge_gds: cell {cell.name} is not instantiated")
        errors += 1
if errors:
    sys.exit(f"merge_gds: {errors} faults, no GDS written")

result.write(settings["out"])
print(f"merge_gds: wrote {settings['out']}")
