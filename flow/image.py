# Layout picture of a placed level, drawn by KLayout from its DEF
# klayout -zz -r flow/image.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd png=OUT.png

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# Cells by their Vt layer, macros by outline, the M5 and M6 straps faintly;
# rails and pins would hide the placement at this scale
shown = {"OUTLINE": 0x404040, "LVTN.OBS": 0x2060d0, "RVTN.OBS": 0x30a030,
         "SLVTN.OBS": 0xd03030, "M5": 0xc8c8c8, "M6": 0xe0c080, "M6.BLK": 0xf0e0a0}
layout_db = view.cellview(0).layout()
view.clear_layers()
for index in layout_db.layer_indexes():
    info = layout_db.get_info(index)
    if info.name not in shown:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = shown[info.name]
    node.frame_color = shown[info.name]
    node.dither_pattern = 0 if info.name.endswith("OBS") else 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image_with_options(png, 800, 800, 0, 0, 0, pya.DBox(), False)
