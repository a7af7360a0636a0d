# ============================================================================
# picture.py    Placement picture of the sampler from its DEF
# ============================================================================

import os
import re

import pya

# Variables from the command line (-rd def=... -rd out=... -rd slots=...
# -rd crowded=... -rd base=... -rd used=... -rd bank=... -rd supply=1)
def_file = globals()["def"]
out_file = globals()["out"]
slot_file = globals().get("slots", "")
crowded_file = globals().get("crowded", "")
base_file = globals().get("base", "")
used_file = globals().get("used", "")
bank_macro = globals().get("bank", "fakeregfile_128x64")
draw_supply = globals().get("supply", "") == "1"
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_files = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    f"{bank_macro}.lef",
]

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

sizes = {}
for name in lef_files:
    master = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

slot_names = set()
if slot_file and os.path.exists(slot_file):
    with open(slot_file) as slots:
        slot_names = {line.split()[0].replace("\\", "") for line in slots
                      if not line.startswith("#")}

# Cells of the start database of an engineering change; the others are
# drawn as the change's own
base_names = set()
if base_file:
    with open(base_file) as base:
        base_names = {line.strip().replace("\\", "") for line in base if line.strip()}

# Spare cells that a metal change wired in
used_names = set()
if used_file:
    with open(used_file) as used:
        used_names = {line.split()[0] for line in used if line.strip()}

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

#            kind       fill       frame
styles = [
    ("logic",   "#c8d6c0", "#a8b8a0"),
    ("flop",    "#4a78c2", "#2f5599"),
    ("slice",   "#d62828", "#a01818"),
    ("gate",    "#f2b705", "#c08f00"),
    ("latch",   "#b5179e", "#800f70"),
    ("tap",     "#505050", "#505050"),
    ("bank",    "#8a8a8a", "#303030"),
    ("pin",     "#000000", "#000000"),
    ("crowded", "#ff7f00", "#ff7f00"),
    ("outline", "#ffffff", "#000000"),
    ("added",   "#ff7f00", "#c05f00"),
    ("patched", "#00b050", "#006030"),
    ("spare",   "#7b2cbf", "#4a1080"),
    ("used",    "#00a0e0", "#005f8a"),
    ("vdd",     "#e04040", "#b01010"),
    ("vss",     "#4060e0", "#1030b0"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("yuv_sampler")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(styles)}


def kind_of(name, master):
    if used_file and name.startswith("spare_"):
        return "used" if name in used_names else "spare"
    if base_names and name not in base_names and not master.startswith("FILLER"):
        if name.startswith("spare_"):
            return "spare"
        if name.startswith("eco11_") or ".g_revision[" in name:
            return "patched"
        return "added"
    if master.startswith("fakeregfile"):
        return "bank"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("DLL"):
        return "latch"
    if name in slot_names:
        return "slice"
    if re.match(r"(SDF|DFF)", master):
        return "flop"
    return "logic"


units = 1000.0
section = None
pin_layer = None
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            top.shapes(layers["outline"]).insert(die)
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not placed or words[2] not in sizes:
                continue
            width, height = sizes[words[2]]
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placed.group(1)), int(placed.group(2))
            box = pya.Box(x, y, x + round(width * units), y + round(height * units))
            name = words[1].replace("\\", "")
            kind = kind_of(name, words[2])
            # Cells of the change are drawn larger than they are, so that they show.
            if kind in ("added", "patched", "spare", "used"):
                box = box.enlarged(600 if kind == "used" else 250, 600 if kind == "used" else 250)
            top.shapes(layers[kind]).insert(box)
        elif section == "PINS":
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape:
                pin_layer = [int(value) for value in shape.groups()]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed and pin_layer:
                x, y = int(placed.group(1)), int(placed.group(2))
                # Pins are drawn larger than they are, so that they show.
                grow = 300
                top.shapes(layers["pin"]).insert(pya.Box(
                    x + pin_layer[0] - grow, y + pin_layer[1] - grow,
                    x + pin_layer[2] + grow, y + pin_layer[3] + grow))
                pin_layer = None

# Crowded places of a routability report, in um
if crowded_file:
    with open(crowded_file) as report:
        for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read()):
            x0, y0, x1, y1 = (round(float(value) * units) for value in match.groups())
            top.shapes(layers["crowded"]).insert(pya.Box(x0, y0, x1, y1))

# M8 and M9 straps of both rails, hatched over the cells
if draw_supply:
    import sys
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import bump_sources

    _, _, wires = bump_sources.read_def(def_file)
    for rail in bump_sources.RAILS:
        for layer, (x0, y0, x1, y1) in wires.get(rail, []):
            if layer in ("M8", "M9"):
                top.shapes(layers[rail.lower()]).insert(pya.Box(x0, y0, x1, y1))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (kind, fill, frame) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = {"outline": 1, "crowded": 2, "vdd": 1, "vss": 1}.get(kind, 0)
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("pixels", "1600"))
view.save_image(out_file, pixels, round(pixels * 0.65))
print(f"wrote {out_file}")
