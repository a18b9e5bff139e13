"""Bad copies of the block GDS for the LEF check.

usage: python bad_gds.py no_supply_pins|swapped_supply_labels GOOD.GDS BAD.GDS
"""

import sys

import klayout.db as db

# M9 pin and label layers of the kit
PIN, LABEL = (90, 251), (90, 2)
SWAP = {"VDD": "VSS", "VSS": "VDD"}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("no_supply_pins", "swapped_supply_labels"):
        sys.exit(__doc__)
    case, good_path, bad_path = sys.argv[1:]

    layout = db.Layout()
    layout.read(good_path)
    top = layout.top_cell()
    pin, label = (layout.find_layer(*numbers) for numbers in (PIN, LABEL))
    if pin is None or label is None:
        sys.exit(f"bad_gds: {good_path} has no M9 pin or label layer")

    # The GDS as merged before the supplies had pins
    changed = 0
    if case == "no_supply_pins":
        changed = top.shapes(pin).size() + top.shapes(label).size()
        top.shapes(pin).clear()
        top.shapes(label).clear()

    # Every VDD strap labelled VSS and the other way round
    else:
        for shape in top.shapes(label).each(db.Shapes.STexts):
            text = shape.text
            if text.string in SWAP:
                text.string = SWAP[text.string]
                shape.text = text
                changed += 1

    if changed == 0:
        sys.exit(f"bad_gds: {good_path} has no M9 supply pin to change")
    layout.write(bad_path)
    print(f"bad_gds: {case}, {changed} shapes changed, wrote {bad_path}")


if __name__ == "__main__":
    main()
