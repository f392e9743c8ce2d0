import os
import sys
import tempfile

import odb
from openroad import Tech

import klayout.db as kdb
import klayout.lay as klay

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# DEF AND LEF FROM THE DATABASE
tech = Tech()
design_db = odb.dbDatabase.create()
odb.read_db(design_db, database)
scratch = tempfile.mkdtemp(prefix="picture_")
def_path = os.path.join(scratch, "layout.def")
odb.write_def(design_db.getChip().getBlock(), def_path)
lef_paths = []
for library in design_db.getLibs():
    path = os.path.join(scratch, f"{library.getName()}.lef")
    odb.write_lef(library, path)
    lef_paths.append(path)
if not lef_paths:
    sys.exit("no LEF library in the database")

# DRAW
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
view = klay.LayoutView()
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("grid-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
