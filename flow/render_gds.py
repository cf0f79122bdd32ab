# ----------------------------------------------------------------------------
# render_gds.py  Layout picture of a routed GDS: routing metals M3 to M7
# ----------------------------------------------------------------------------
# $PYTHON_EXE flow/render_gds.py GDS PNG [PIXELS]
# Only the routing metals above M2 are drawn (ASAP7 layers 30 to 70,
# datatype 0), each in its own colour, so that the rails, fill and base layers do not
# hide the wiring.
import sys

import klayout.db as db
import klayout.lay as lay

METALS = {30: 0x30c030, 40: 0xe0c000, 50: 0xff4040, 60: 0xc040ff, 70: 0x00c0c0}


def main():
    gds_path, png_path = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    view = lay.LayoutView()
    view.load_layout(gds_path, False)
    view.clear_layers()
    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0 or info.layer not in METALS:
            continue
        props = lay.LayerProperties()
        props.source = f"{info.layer}/0@1"
        props.fill_color = METALS[info.layer]
        props.frame_color = METALS[info.layer]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, pixels, pixels)
    print(f"render_gds: {png_path} from {gds_path}")


if __name__ == "__main__":
    main()
