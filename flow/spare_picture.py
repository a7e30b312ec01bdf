# Picture of the spare cells over a routed layout of release 1.2
# Draws the top level's met4 and met5 wiring and the outline from the GDS, every spare cell of
# spare_list (the spare stage's spare_cells.txt) as a blue square, and the spares named on the
# 'pins' line of used_list (the metal-only ECO's eco_changes.txt) in red. Each square is enlarged
# to 'mark' um so that a cell shows at the picture's scale.

import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
mark = float(globals().get("mark", "14"))

used = set()
if used_list:
    with open(used_list) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "pins":
                used.update(words[1:])

spare_layer = layout.layer(1001, 0)
used_layer = layout.layer(1002, 0)
count = 0
with open(spare_list) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        name, x, y = words[4], float(words[6]), float(words[7])
        half = mark / 2
        box = pya.Box(int((x - half) / dbu), int((y - half) / dbu), int((x + half) / dbu), int((y + half) / dbu))
        top.shapes(used_layer if name in used else spare_layer).insert(box)
        count += 1
if count == 0:
    raise RuntimeError(f"spare_picture: no spare cell read from {spare_list}")

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
styles = [((71, 20), "#c8c8e0", 0), ((72, 20), "#e0d0b0", 0), ((235, 4), "#000000", 0),
          ((1001, 0), "#1f4fd0", 1), ((1002, 0), "#e01010", 1)]
for (source, color, solid) in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{source[0]}/{source[1]}@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image_file, int(width), int(width))
print(f"spare_picture: {count} spare cells, {len(used)} in use, wrote {image_file}")
