"""Hand-off LEF against the routed DEF and the GDS of the same layout.

usage: python handoff_lef.py BLOCK.LEF FINAL.DEF BLOCK.GDS FEED_POINTS.TOML
"""

import re
import sys
import tomllib

import klayout.db as db

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
GDS_LAYERS = {f"M{index}": index * 10 for index in range(1, 10)}
GDS_LAYERS["M1"] = 19
GDS_LABEL, GDS_PIN, GDS_OUTLINE = 2, 251, (235, 0)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Pin sides of the floorplan, and the supply straps of the integration notes (um)
SIDES = [("west_", "left"), ("east_", "right"), ("axi_", "top"), ("aclk", "top"), ("aresetn", "top")]
STRAP_WIDTH = 1.5
STRAP_PITCH = 5.0

failures = []


def fail(text):
    failures.append(text)


def read_lef(path):
    """Outline, pins {name: (direction, use, [(layer, box)])} and obstructions [(layer, box)] in nm."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        first_line = lef.readline()
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["", "SIGNAL", []]
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = db.Box(*[round(float(value) * 1000) for value in words[1:5]])
                if in_obstruction:
                    obstructions.append((layer, box))
                elif pin:
                    pins[pin][2].append((layer, box))
    return first_line, size, pins, obstructions


ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def read_def(path):
    """Outline, signal pins {name: (direction, layer, box)} and M9 supply stripes {net: [box]} in nm."""
    outline = None
    pins = {}
    straps = {}
    section = None
    text = ""
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = db.Box(*numbers[:4])
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "pins":
                text += line
                if re.search(r"(PLACED|FIXED).*;\s*$", line):
                    name = re.search(r"^\s*-\s+(\S+)", text).group(1)
                    direction = re.search(r"DIRECTION\s+(\w+)", text).group(1)
                    layer, x0, y0, x1, y1 = re.search(
                        r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
                    x, y, orientation = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text).groups()
                    box = db.Box(int(x0), int(y0), int(x1), int(y1))
                    box = db.Trans(ORIENTATIONS[orientation], db.Vector(int(x), int(y))) * box
                    pins[name] = (direction, layer, box)
                    text = ""
            elif section == "special":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x0, y0 = int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = int(width) // 2
                    # Special wires end flush with their points; only the width spreads.
                    if x0 == x1:
                        box = db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    straps.setdefault(net, []).append(box)
    return outline, pins, straps


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    return result.merged()


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    lef_path, def_path, gds_path, feed_path = sys.argv[1:]

    first_line, size, lef_pins, obstructions = read_lef(lef_path)
    outline, def_pins, straps = read_def(def_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = round(0.001 / layout.dbu)

    def gds_region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        shapes = db.Region(top.begin_shapes_rec(index))
        return shapes.transformed(db.ICplxTrans(1.0 / scale)).merged()

    if not first_line.startswith("# Generated by "):
        fail("the first line of the LEF does not name its generator")

    # Outline
    gds_outline = gds_region(*GDS_OUTLINE).bbox()
    gds_extent = top.bbox().transformed(db.ICplxTrans(1.0 / scale))
    lef_outline = db.Box(0, 0, *size) if size else db.Box()
    for name, box in (("DEF", outline), ("GDS outline layer", gds_outline), ("GDS extent", gds_extent)):
        if box != lef_outline:
            fail(f"outline: LEF {lef_outline}, {name} {box}")
    print(f"outline: {lef_outline.width() / 1000:.3f} x {lef_outline.height() / 1000:.3f} um in the LEF, DEF and GDS")

    # Signal pins: names, directions, layers, shapes and sides
    signal = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) ^ set(def_pins)):
        fail(f"pin {name} is in the {'LEF' if name in signal else 'DEF'} alone")
    labels = {}
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, GDS_LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, db.Point(text.x // scale, text.y // scale)))
    signal_labels = {name for name in labels if name not in SUPPLIES}
    for name in sorted(set(signal) ^ signal_labels):
        fail(f"pin {name} is in the {'LEF' if name in signal else 'GDS labels'} alone")
    gds_pins = {layer: gds_region(number, GDS_PIN) for layer, number in GDS_LAYERS.items()}
    sides = {"left": 0, "right": 0, "top": 0, "bottom": 0}
    for name in sorted(set(signal) & set(def_pins)):
        direction, use, shapes = signal[name]
        def_direction, def_layer, def_box = def_pins[name]
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes in the LEF")
            continue
        layer, box = shapes[0]
        if (direction, layer, box) != (def_direction, def_layer, def_box):
            fail(f"pin {name}: LEF {direction} {layer} {box}, DEF {def_direction} {def_layer} {def_box}")
        if len(labels.get(name, [])) > 1:
            fail(f"pin {name} has {len(labels[name])} labels in the GDS")
        elif name in labels:
            label_layer, point = labels[name][0]
            pin_shape = [shape for shape in gds_pins[layer].each() if shape.bbox().contains(point)]
            if label_layer != layer or len(pin_shape) != 1 or pin_shape[0].bbox() != box:
                fail(f"pin {name}: GDS label on {label_layer}, pin shape {[shape.bbox() for shape in pin_shape]}, LEF {layer} {box}")
        side = {box.left == 0: "left", box.right == lef_outline.right: "right",
                box.top == lef_outline.top: "top", box.bottom == 0: "bottom"}.get(True)
        wanted = next((edge for prefix, edge in SIDES if name.startswith(prefix)), "bottom")
        if side != wanted:
            fail(f"pin {name} is on the {side} edge, not the {wanted}")
        else:
            sides[side] += 1
    print(f"pins: {len(signal)} signal pins with the same name, direction, layer and shape in the LEF, DEF and GDS; "
          + ", ".join(f"{count} {side}" for side, count in sides.items()))

    # Supply pins on M9, against the DEF stripes, the GDS and the feed points
    gds_m9 = gds_region(GDS_LAYERS["M9"], 0)
    supply_region = db.Region()
    with open(feed_path, "rb") as feed_file:
        feed = tomllib.load(feed_file)
    for net, use in SUPPLIES.items():
        if net not in lef_pins or lef_pins[net][1] != use:
            fail(f"{net} is no {use} pin of the LEF")
            continue
        shapes = lef_pins[net][2]
        layers = sorted({layer for layer, _ in shapes})
        if layers != ["M9"]:
            fail(f"{net} has pin shapes on {layers}, not on M9 alone")
        boxes = [box for layer, box in shapes if layer == "M9"]
        pins = region(boxes)
        supply_region += pins
        stripes = region(straps.get(net, []))
        if not (pins ^ stripes).is_empty():
            fail(f"{net}: the LEF pins and the DEF's M9 stripes differ by {(pins ^ stripes).area() / 1e6:.3f} um2")
        widths = sorted({box.width() for box in boxes})
        lefts = sorted(box.left for box in boxes)
        pitches = sorted({right - left for left, right in zip(lefts, lefts[1:])})
        if widths != [round(STRAP_WIDTH * 1000)] or pitches != [round(STRAP_PITCH * 1000)]:
            fail(f"{net}: straps {widths} nm wide at pitches {pitches} nm")
        points = feed.get("sources", {}).get(net, [])
        if not points:
            fail(f"{net}: {feed_path} holds no feed point")
        off = [point for point in points if point[0] != "M9" or not any(
            box.contains(db.Point(round(point[1] * 1000), round(point[2] * 1000))) for box in boxes)]
        if off:
            fail(f"{net}: {len(off)} of {len(points)} feed points lie off its M9 pins, such as {off[0]}")
        print(f"supply {net}: {len(boxes)} M9 straps of {widths[0] / 1000:.2f} um at a {pitches[0] / 1000:.1f} um pitch, "
              f"as the DEF's stripes, under all {len(points)} feed points")
    if not (supply_region ^ gds_m9).is_empty():
        fail(f"M9: the GDS and the LEF's supply pins differ by {(supply_region ^ gds_m9).area() / 1e6:.3f} um2")

    # Supply pins in the GDS
    # Every LEF pin shape of a supply must lie under GDS pin shapes of the same layer, on
    # metal, that carry labels of that net alone. A supply label anywhere else fails too,
    # because the die's LVS would join the supply there.
    supply_layers = sorted({layer for net in SUPPLIES for layer, _ in lef_pins.get(net, ["", "", []])[2]})
    named = {}
    for layer in supply_layers:
        on_layer = [(name, point) for name, places in labels.items() for label_layer, point in places if label_layer == layer]
        unlabelled = 0
        for polygon in gds_pins[layer].each():
            names = sorted({name for name, point in on_layer if polygon.inside(point)})
            if len(names) == 1:
                named.setdefault((names[0], layer), db.Region()).insert(polygon)
            elif names:
                fail(f"{layer}: a GDS pin shape at {polygon.bbox()} carries the labels {', '.join(names)}")
            else:
                unlabelled += 1
        if unlabelled:
            fail(f"{layer}: {unlabelled} GDS pin shapes carry no label")
    for net in SUPPLIES:
        shapes = lef_pins.get(net, ["", "", []])[2]
        if not shapes:
            fail(f"{net}: no LEF pin shape to find in the GDS")
            continue
        for layer in sorted({layer for layer, _ in shapes}):
            boxes = [box for shape_layer, box in shapes if shape_layer == layer]
            pins = named.get((net, layer), db.Region())
            bare = [box for box in boxes if not (region([box]) - pins).is_empty()]
            if bare:
                fail(f"{net}: {len(bare)} of {len(boxes)} LEF pin shapes on {layer} lack a GDS pin shape labelled {net}, such as {bare[0]}")
            off_metal = pins - gds_region(GDS_LAYERS[layer], 0)
            if not off_metal.is_empty():
                fail(f"{net}: {off_metal.area() / 1e6:.3f} um2 of its GDS pin shapes on {layer} lie off the metal")
            print(f"supply {net} in the GDS: {pins.count()} pin shapes on {GDS_LAYERS[layer]}/{GDS_PIN} labelled {net} on "
                  f"{GDS_LAYERS[layer]}/{GDS_LABEL}, over {len(boxes) - len(bare)} of {len(boxes)} LEF pin shapes on {layer}")
        stray = [(layer, point) for layer, point in labels.get(net, [])
                 if not any(shape_layer == layer and box.contains(point) for shape_layer, box in shapes)]
        if stray:
            fail(f"{net}: {len(stray)} GDS labels lie off its LEF pin shapes, such as {stray[0][0]} {stray[0][1]}")

    # Obstructions
    # Every GDS shape of a routing layer must lie under an obstruction or a pin of that
    # layer, and no obstruction may cover a pin. The cells' own metal (M1 to M3) is judged
    # by its extent alone, because flattening it takes minutes.
    lef_obstructions = {}
    for layer, box in obstructions:
        lef_obstructions.setdefault(layer, db.Region()).insert(box)
    covered = []
    for layer in ROUTING_LAYERS:
        blocked = lef_obstructions.get(layer, db.Region()).merged()
        pins = region([box for pin in lef_pins.values() for shape_layer, box in pin[2] if shape_layer == layer])
        if not (blocked & pins).is_empty():
            fail(f"{layer}: obstructions cover {(blocked & pins).area() / 1e6:.6f} um2 of the pins")
        free = region([lef_outline]) - blocked - pins
        if not free.is_empty():
            fail(f"{layer}: {free.area() / 1e6:.3f} um2 of the outline is neither obstructed nor a pin")
        index = layout.find_layer(GDS_LAYERS[layer], 0)
        if index is None:
            continue
        extent = top.bbox(index).transformed(db.ICplxTrans(1.0 / scale))
        if not extent.empty() and not (lef_outline.contains(extent.p1) and lef_outline.contains(extent.p2)):
            fail(f"{layer}: the GDS reaches {extent}, outside the outline")
        if layer in ("M1", "M2", "M3"):
            continue
        shapes = gds_region(GDS_LAYERS[layer], 0) + gds_pins[layer]
        bare = shapes - blocked - pins
        if not bare.is_empty():
            fail(f"{layer}: {bare.area() / 1e6:.3f} um2 of the GDS lies under no obstruction or pin")
        covered.append(f"{layer} {100.0 * shapes.area() / lef_outline.area():.0f}%")
    print("obstructions: M1 to M9 obstructed over the outline less the pins; wiring covers " + ", ".join(covered))

    for text in failures[:20]:
        print(f"FAIL {text}")
    if failures:
        print(f"lef: {len(failures)} differences between the LEF and the layout")
        sys.exit(1)
    print("lef: the LEF matches the routed DEF and the GDS")


if __name__ == "__main__":
    main()
