# a small picture of a level from its GDS: metal from M1 up to the given GDS layer number, the rest hidden
import sys
import klayout.lay as lay
gds, png, width, top_layer = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
box = view.cellview(index).cell.bbox()
height = int(width * box.height() / box.width())
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_layer > top_layer or properties.source_layer < 19:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(png, width, height)
print(png, width, height)
