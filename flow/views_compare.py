#!/usr/bin/env python3
# ============================================================================
# views_compare.py    Block GDS against its LEF abstract
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
BANKS = 10
TOLERANCE_UM = 0.0005

# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------


def lef_tokens(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return re.findall(r";|[^\s;]+", text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def read_port(tokens, index, shapes):
    layer = None
    while tokens[index] != "END":
        word = tokens[index]
        if word == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == "RECT":
            values = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] == "MASK":
                    index += 2
                    continue
                values.append(float(tokens[index]))
                index += 1
            shapes.append((layer, tuple(values[:4])))
            index += 1
        elif word == "POLYGON":
            values = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] == "MASK":
                    index += 2
                    continue
                values.append(float(tokens[index]))
                index += 1
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += 1
        else:
            index = skip_statement(tokens, index)
    return index + 1


def read_lef_macros(path):
    """Macros of a LEF file: size, origin and pins with their shapes."""
    tokens = lef_tokens(path)
    macros = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        index += 2
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            word = tokens[index]
            if word == "SIZE":
                macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index = skip_statement(tokens, index)
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = skip_statement(tokens, index)
            elif word == "PIN":
                pin_name = tokens[index + 1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                index += 2
                while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                    if tokens[index] == "DIRECTION":
                        pin["direction"] = tokens[index + 1]
                        index = skip_statement(tokens, index)
                    elif tokens[index] == "USE":
                        pin["use"] = tokens[index + 1]
                        index = skip_statement(tokens, index)
                    elif tokens[index] == "PORT":
                        index = read_port(tokens, index + 1, pin["shapes"])
                    else:
                        index = skip_statement(tokens, index)
                macro["pins"][pin_name] = pin
                index += 2
            elif word == "OBS":
                while tokens[index] != "END":
                    index += 1
                index += 1
            else:
                index = skip_statement(tokens, index)
        macros[name] = macro
        index += 2
    return macros


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------


def read_layer_map(technology_file):
    """GDS layer and datatype of each name in the platform's LEF/DEF map."""
    with open(technology_file) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not block:
        raise SystemExit(f"{technology_file}: no LEF/DEF layer map")
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", block.group(1))
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def same(a, b):
    return abs(a - b) <= TOLERANCE_UM


def box_text(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the block GDS with its LEF abstract.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--bank-lef", required=True, help="LEF of the bank macro")
    parser.add_argument("--banks", type=int, default=BANKS, help="bank instances expected")
    parser.add_argument("--technology", help="KLayout technology with the LEF/DEF layer map "
                        "(default: $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt)")
    args = parser.parse_args()

    technology = args.technology
    if technology is None:
        if "FLOW_HOME" not in os.environ:
            raise SystemExit("FLOW_HOME is not set and no --technology is given")
        technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
    layer_map = read_layer_map(technology)

    macros = read_lef_macros(args.lef)
    if len(macros) != 1:
        raise SystemExit(f"{args.lef}: expected one macro, found {sorted(macros)}")
    (block_name, block), = macros.items()
    if block["size"] is None:
        raise SystemExit(f"{args.lef}: macro {block_name} has no SIZE")
    bank_macros = read_lef_macros(args.bank_lef)
    if len(bank_macros) != 1:
        raise SystemExit(f"{args.bank_lef}: expected one macro, found {sorted(bank_macros)}")
    bank_name = next(iter(bank_macros))

    layout = db.Layout()
    layout.read(args.gds)
    rows = []
    faults = []

    def record(check, lef_value, gds_value, good, detail=None):
        rows.append((check, lef_value, gds_value, "ok" if good else "MISMATCH"))
        if not good:
            faults.append(detail or check)

    # ------------------------------------------------------------------------
    # Top cell and outline
    # ------------------------------------------------------------------------

    tops = [cell.name for cell in layout.top_cells()]
    record("top cell", block_name, " ".join(tops), tops == [block_name])
    top = layout.cell(block_name)
    if top is None:
        print_table(rows)
        raise SystemExit(f"{args.gds}: no cell {block_name}")

    width, height = block["size"]
    lef_box = db.DBox(0, 0, width, height)
    record("LEF origin", "%g %g" % block["origin"], "", block["origin"] == (0.0, 0.0),
           f"LEF ORIGIN {block['origin']}, which the comparison does not handle")

    # The outline is the boundary shape that the DEF reader writes (DIEAREA,
    # else BOUNDARY). The bounding box of all shapes must lie inside it.
    outline = db.DBox()
    outline_layer = None
    for name in ("DIEAREA", "BOUNDARY"):
        if name not in layer_map:
            continue
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            outline += shape.dbbox()
        if not outline.empty():
            outline_layer = "%s %d/%d" % ((name,) + layer_map[name])
            break
    if outline_layer is None:
        record("outline", box_text(lef_box), "no boundary shape", False)
    else:
        good = all(same(a, b) for a, b in zip(
            (outline.left, outline.bottom, outline.right, outline.top),
            (lef_box.left, lef_box.bottom, lef_box.right, lef_box.top)))
        record(f"outline ({outline_layer})", box_text(lef_box), box_text(outline), good)

    bbox = top.dbbox()
    inside = (bbox.left >= lef_box.left - TOLERANCE_UM and bbox.bottom >= lef_box.bottom - TOLERANCE_UM
              and bbox.right <= lef_box.right + TOLERANCE_UM and bbox.top <= lef_box.top + TOLERANCE_UM)
    record("bounding box", box_text(lef_box), box_text(bbox), inside)

    # ------------------------------------------------------------------------
    # Pins and labels
    # ------------------------------------------------------------------------

    # Pin shapes are on the datatype that the map names LAYER.PIN, labels on
    # LAYER.LABEL. Only the top cell is read, so the cells' own pins stay out.
    pin_shapes = {}
    labels = defaultdict(list)
    for entry, (layer, datatype) in sorted(layer_map.items()):
        name, _, kind = entry.partition(".")
        index = layout.find_layer(layer, datatype)
        if kind == "PIN":
            pin_shapes[name] = db.Region() if index is None else db.Region(top.shapes(index))
        elif kind == "LABEL" and index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.dtext
                    labels[shape.text_string].append((name, db.DPoint(text.x, text.y)))

    dbu = layout.dbu

    def pin_fault(pin_name, pin):
        """What the GDS lacks for one LEF pin, or None."""
        if not pin["shapes"]:
            return "no shapes in the LEF"
        labelled = False
        for layer, rect in pin["shapes"]:
            if layer not in pin_shapes:
                return f"layer {layer} not in the layer map"
            lef_rect = db.Region(db.DBox(*rect).to_itype(dbu))
            if not (lef_rect - pin_shapes[layer]).is_empty():
                return f"no {layer} pin shape over {' '.join(f'{value:g}' for value in rect)}"
            covering = pin_shapes[layer].interacting(lef_rect)
            for label_layer, point in labels.get(pin_name, []):
                spot = db.Region(db.DBox(point, point).enlarged(dbu, dbu).to_itype(dbu))
                if label_layer == layer and not covering.interacting(spot).is_empty():
                    labelled = True
        if labelled:
            return None
        if pin_name not in labels:
            return "no label"
        return "label off its pin shapes"

    pin_faults = {}
    for pin_name, pin in sorted(block["pins"].items()):
        fault = pin_fault(pin_name, pin)
        if fault:
            pin_faults[pin_name] = fault

    def listed(names):
        text = ", ".join(f"{name} ({pin_faults[name]})" for name in names[:10])
        return text + (f" and {len(names) - 10} more" if len(names) > 10 else "")

    signal = sorted(name for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    bad_signal = [name for name in signal if name in pin_faults]
    record("signal pins with shape and label", len(signal), len(signal) - len(bad_signal), not bad_signal,
           "signal pins without their GDS shape and label: " + listed(bad_signal))
    extra = sorted(set(labels) - set(block["pins"]))
    record("labels of no LEF pin", 0, len(extra), not extra,
           "GDS labels of no LEF pin: " + ", ".join(extra[:10]))

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------

    for pin_name, use in SUPPLY_PINS.items():
        pin = block["pins"].get(pin_name)
        if pin is None:
            record(f"supply pin {pin_name}", f"USE {use} on M8/M9", "not in the LEF", False)
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        on_layers = pin["use"] == use and bool(layers) and set(layers) <= SUPPLY_LAYERS
        record(f"supply pin {pin_name}", f"USE {pin['use']} on {' '.join(layers) or 'nothing'}",
               pin_faults.get(pin_name, "shapes and label"), on_layers and pin_name not in pin_faults,
               f"supply pin {pin_name}: USE {pin['use']} on {' '.join(layers) or 'nothing'}, "
               f"{pin_faults.get(pin_name, 'shapes and label in the GDS')}")
    other_supply = sorted(name for name, pin in block["pins"].items()
                          if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS)
    record("other supply pins", " ".join(other_supply) or "none", "", not other_supply)

    # ------------------------------------------------------------------------
    # Banks
    # ------------------------------------------------------------------------

    # The chip's merge puts the bank layout into these cells, so they must
    # carry the bank macro's name and hold nothing.
    bank_cells = [cell for cell in layout.each_cell() if cell.name.startswith(bank_name.split("_")[0])]
    instances = defaultdict(int)
    for instance in top.each_inst():
        instances[instance.cell.name] += 1
    named = [cell for cell in bank_cells if cell.name == bank_name]
    others = sorted(cell.name for cell in bank_cells if cell.name != bank_name)
    record("bank cell name", bank_name, " ".join(cell.name for cell in bank_cells) or "none",
           len(named) == 1 and not others,
           f"bank cells {' '.join(cell.name for cell in bank_cells) or 'none'}, not exactly {bank_name}")
    record("bank instances", args.banks, instances.get(bank_name, 0), instances.get(bank_name, 0) == args.banks)
    if named:
        cell = named[0]
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        contents = f"{shapes} shapes, {cell.child_instances()} instances"
        record("bank cell contents", "empty", contents, shapes == 0 and cell.child_instances() == 0,
               f"bank cell {bank_name} holds {contents}, which the merge would keep")

    print_table(rows)
    if faults:
        print()
        for fault in faults:
            print(f"FAULT: {fault}")
        sys.exit(1)
    print(f"\n{block_name}: GDS agrees with the LEF abstract")


def print_table(rows):
    widths = [max(len(str(row[column])) for row in rows + [("Check", "LEF", "GDS", "Result")])
              for column in range(4)]
    for row in [("Check", "LEF", "GDS", "Result")] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
