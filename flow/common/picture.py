# Layout picture of a DEF, run as klayout -zz -rd layout=DEF -rd lefs=LEFS -rd image=PNG -rd width=W -rd height=H
import pya

# The LEF geometry stands in for the cells, whose GDS is not read, and the implant shapes in the cells'
# obstructions tell the Vt flavours apart.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_obstructions = True
lefdef.produce_pins = True
lefdef.produce_labels = False
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

view = pya.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false"}.items():
    view.set_config(key, value)
view.load_layout(layout, options, True)
view.clear_layers()

database = view.active_cellview().layout()
present = {}
for index in database.layer_indexes():
    info = database.get_info(index)
    present[info.name] = f"{info.layer}/{info.datatype}"

# Name, frame, fill and dither pattern (0 solid, 1 hollow, 2 dotted), drawn bottom to top
shown = [
    ("LVTN.OBS", 0x8cc896, 0x8cc896, 0),
    ("RVTN.OBS", 0x9696a0, 0x9696a0, 0),
    ("SLVTN.OBS", 0xe6782d, 0xe6782d, 0),
    ("M4.OBS", 0x3c5a8c, 0x8ca5d2, 0),
    ("M5.PIN", 0x7846b4, 0xb496dc, 2),
    ("M2.PIN", 0x1e8c3c, 0x1e8c3c, 0),
    ("M4.PIN", 0xb41e1e, 0xb41e1e, 0),
    ("OUTLINE", 0x505050, 0xffffff, 1),
]

# A routed layout may name its wiring layers, which are drawn hollow over the cells.
wire_colours = {"M2": 0x1e8c3c, "M3": 0x2d6ec8, "M4": 0xb41e1e, "M5": 0x7846b4}
for name in (wires.split() if "wires" in globals() else []):
    shown.append((name, wire_colours[name], wire_colours[name], 1))
for name, frame, fill, dither in shown:
    if name not in present:
        continue
    node = pya.LayerPropertiesNode()
    # The outline and the pins are drawn for the die alone, not for every cell and RAM.
    node.source = present[name] + (" #0..1" if name == "OUTLINE" or name.endswith(".PIN") else "")
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
