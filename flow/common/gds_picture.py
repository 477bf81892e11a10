# ==========================================================================
# gds_picture.py
# Layout picture of a level's GDS, a few metal layers shown
# ==========================================================================

# Run as: $PYTHON_EXE flow/common/gds_picture.py GDS PICTURE WIDTH HEIGHT LAYERS
# where LAYERS lists GDS layer numbers, for example 50,60,70 for M5 to M7.
#
# routed_picture.tcl draws from the database in OpenROAD's GUI. On this
# machine its save_image stopped with GUI-0078 (failed to write image) for
# every database, P26's included, which it had drawn before, so the pictures
# from T22 on are drawn from the GDS with KLayout.

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: gds_picture.py GDS PICTURE WIDTH HEIGHT LAYERS")
    gds, picture, width, height, layers = sys.argv[1:]
    shown = {int(layer) for layer in layers.split(",")}
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.set_config("background-color", "#000000")
    found = set()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = properties.source_layer in shown
        if properties.visible:
            found.add(properties.source_layer)
        node.next()
    if found != shown:
        raise SystemExit(f"gds_picture: layers {sorted(shown - found)} are not in {gds}")
    view.zoom_fit()
    view.save_image(picture, int(width), int(height))
    print(f"gds_picture: {picture}, layers {sorted(shown)}")


main()
