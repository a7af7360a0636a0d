# ============================================================================
# merge_gds.py    Final GDS from the DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import pya

# Variables from the command line (-rd def=... -rd out=... -rd bank=...)
def_file = globals()["def"]
out_file = globals()["out"]
bank_macro = globals().get("bank", "fakeregfile_128x64")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"lef/{bank_macro}.lef",
]
gds_files = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]

# The banks have no layout and stay in the GDS as empty cells.
black_boxes = re.compile(r"fakeregfile_.*")


# KLayout exits with 0 on sys.exit with a message, so the code is given.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from
# the DEF's folder, so the LEF files are named here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "yuv_sampler":
    fail(f"{def_file}: expected the top cell yuv_sampler")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

libraries = []
for name in gds_files:
    library = pya.Layout()
    library.read(os.path.join(platform, name))
    libraries.append(library)

used = {layout.cell(index).name: index for index in top.called_cells()}
missing = []
replaced = 0
for name, index in sorted(used.items()):
    cell = layout.cell(index)
    source = None
    for library in libraries:
        if library.has_cell(name):
            source = library.cell(name)
            break
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif black_boxes.fullmatch(name):
        cell.clear()
    elif cell.is_empty() or name.lower().startswith("via"):
        continue
    else:
        missing.append(name)

if missing:
    fail("no layout for the cells " + " ".join(missing))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.cleanup()

layout.write(out_file)
print(f"wrote {out_file}: {replaced} cells from the kit, "
      f"{sum(1 for name in used if black_boxes.fullmatch(name))} black boxes")
