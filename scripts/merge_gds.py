"""Stream a routed DEF to GDS with the kit's cell layouts, cells kept as instances.

usage: python merge_gds.py FINAL.DEF OUT.GDS
"""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
THRESHOLDS = ("R", "L", "SL")
MACROS = ("fakeram_256x64",)
SUPPLY_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
NET_PROPERTY = 1


def load_options():
    """LEF/DEF options and layer map from the platform's KLayout technology, with absolute LEF paths."""
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
        + [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
    )
    options.lefdef_config = config
    return options


def add_supply_pins(layout, top, layer_map):
    """Pin shape and label on each supply stripe of the top layer, as the DEF reader makes for signal pins."""
    def layer(name):
        return layout.layer(layer_map.mapping(layer_map.logical(db.LayerInfo(name))))

    drawing, pin, label = (layer(SUPPLY_LAYER + suffix) for suffix in ("", ".PIN", ".LABEL"))
    stripes = {net: [] for net in SUPPLY_NETS}
    for shape in top.shapes(drawing).each():
        net = shape.property(NET_PROPERTY)
        if net in stripes:
            stripes[net].append(shape.polygon)

    counts = []
    for net, polygons in stripes.items():
        if not polygons:
            sys.exit(f"merge_gds: the DEF has no {SUPPLY_LAYER} stripe of {net}")
        properties = layout.properties_id([[NET_PROPERTY, net]])
        for polygon in polygons:
            top.shapes(pin).insert(polygon, properties)
            top.shapes(label).insert(db.Text(net, db.Trans(polygon.bbox().center())))
        counts.append(f"{len(polygons)} {net}")
    return f"{SUPPLY_LAYER} supply pins {', '.join(counts)}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]

    layout = db.Layout()
    options = load_options()
    layout.read(def_path, options)
    top = layout.top_cell()

    # The DEF carries the supplies as special nets without pins, so the reader makes no
    # pin shape or label for them. Without those the die cannot extract the block's supplies.
    supply_pins = add_supply_pins(layout, top, options.lefdef_config.layer_map)

    # Via cells of the DEF stay as read; placed cells are the kit's and the macros.
    used = {
        layout.cell(index).name
        for index in top.each_child_cell()
        if "_ASAP7_75t_" in layout.cell(index).name or layout.cell(index).name in MACROS
    }

    # Each standard cell takes its layout from the kit's GDS in place of the LEF abstract.
    replaced = set()
    for vt in THRESHOLDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
        for cell in library.each_cell():
            if cell.name not in used or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    # The macro ships no layout: its cell stays empty, a black box at its place.
    for name in MACROS:
        if name in used:
            layout.cell(name).clear()
            replaced.add(name)

    missing = sorted(used - replaced)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(gds_path)
    print(f"merge_gds: {len(replaced)} cells, top {top.name}, {supply_pins}, wrote {gds_path}")


if __name__ == "__main__":
    main()
