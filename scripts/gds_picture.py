import sys

import klayout.lay as lay

SHOWN = {(40, 0), (50, 0), (60, 0), (70, 0)}

gds, out = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (720, 480)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
layout = view.cellview(0).layout()

entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    index = node.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in SHOWN
    view.set_layer_properties(entry, node)
    entry.next()

view.max_hier()
view.zoom_fit()
view.save_image(out, width, height)
