# Draws a few microns of a GDS round one point, M1 to M3 and their vias, with the metal spacing
# check's markers in black, as a PNG.
# Run as: $PYTHON_EXE scripts/gap_picture.py LAYOUT.gds X Y HALF_UM MARKERS PICTURE.png [LAYERS]
# MARKERS is markers.txt from scripts/metal_spacing.py; X, Y and HALF_UM are in um; LAYERS names the
# layers to draw, with commas between them (default: all five).
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [(19, "M1", 0x7080FF), (21, "V1", 0x202080), (20, "M2", 0x30C0FF),
          (25, "V2", 0x106030), (30, "M3", 0x40C060), (35, "V3", 0x806000), (40, "M4", 0xD0A020)]
MARKER = (1000, 0)


def main():
    layout_file, x, y, half, markers, picture = sys.argv[1:7]
    names = sys.argv[7].split(",") if len(sys.argv) > 7 else ["M1", "V1", "M2", "V2", "M3"]
    drawn_layers = [each for each in LAYERS if each[1] in names]
    if len(drawn_layers) != len(names):
        sys.exit(f"gap_picture: unknown layers in {names}")
    x, y, half = float(x), float(y), float(half)
    window = db.DBox(x - half, y - half, x + half, y + half)
    layout = db.Layout()
    layout.read(layout_file)
    top = layout.top_cell()
    marker_layer = layout.layer(*MARKER)
    drawn = 0
    with open(markers) as handle:
        for line in handle:
            fields = line.split()
            box = db.DBox(*map(float, fields[2:6]))
            if fields[0] in names and (box.overlaps(window) or box.inside(window)):
                top.shapes(marker_layer).insert(box.enlarged(0.002, 0.002))
                drawn += 1
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, name, colour in drawn_layers + [(MARKER[0], "gap", 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number in (21, 25, 35) else 0
        properties.transparent = number not in (21, 25, 35, MARKER[0])
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(window)
    view.save_image(picture, 900, 900)
    print(f"gap_picture: {drawn} markers in the window; wrote {picture}")


if __name__ == "__main__":
    main()
