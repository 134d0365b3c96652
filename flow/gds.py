import glob
import os
import re
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
top_name = os.environ.get("TOP", "trellis_optimizer")
# The fakeram and fakeregfile views ship without a layout, so their cells stay empty
empty_allowed = re.compile(os.environ.get("EMPTY_ALLOWED", r"fake.*"))

# READ THE DEF
# Every LEF is named by its full path, because the technology file counts
# its own paths from the DEF's folder and a miss there only warns.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
lefdef.lef_files = list(dict.fromkeys(lefdef.lef_files))
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# CELL LAYOUTS
libraries = []
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds"))):
    library = db.Layout()
    library.read(path)
    libraries.append(library)

used = {layout.cell(index).name for index in top.each_child_cell()}
masters = set()
for library in libraries:
    masters |= {cell.name for cell in library.each_cell()} & used
masters |= {name for name in used if empty_allowed.fullmatch(name)}

missing = []
merged = 0
for name in sorted(masters):
    cell = layout.cell(name)
    cell.clear()
    source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
    if source is None:
        if not empty_allowed.fullmatch(name):
            missing.append(name)
        continue
    cell.copy_tree(source)
    merged += 1
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# PORT LABELS
# The DEF reader puts pin shapes on datatype 251 and their names on the
# label datatype, which is where the net trace looks for them.
labels = sum(1 for index in layout.layer_indexes()
             if layout.get_info(index).datatype == 2 for _ in top.shapes(index).each())
print(f"gds: {merged} cell layouts merged, {len(masters) - merged} left empty, {labels} port labels")

# No timestamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
