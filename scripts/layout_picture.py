import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [lef for lef in lefs.split() if lef]
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

design = pya.Layout()
design.read(layout, options)
um = round(1 / design.dbu)

drawing = pya.Layout()
drawing.dbu = design.dbu
sheet = drawing.create_cell("floorplan")
cells = drawing.layer(1, 0)
srams = drawing.layer(2, 0)
pin_edges = drawing.layer(3, 0)
regions = drawing.layer(4, 0)
backgrounds = drawing.layer(5, 0)
labels = drawing.layer(6, 0)

font = pya.TextGenerator.default_generator()
orientations = ("R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90")


def label(text, box, height, vertical=False):
    shape = font.text(text, drawing.dbu, height / font.dheight())
    if vertical:
        shape.transform(pya.Trans.R90)
    shape.move(box.center() - shape.bbox().center())
    sheet.shapes(labels).insert(shape)
    return shape.bbox()


def region(text, box, height, vertical=False):
    sheet.shapes(regions).insert(box)
    sheet.shapes(backgrounds).insert(label(text, box, height, vertical).enlarged(um, um))


# placed cells and SRAMs
core = pya.Box()
banks = {}
for instance in design.top_cell().each_inst():
    name = instance.property(1)
    master = instance.cell.name
    box = instance.bbox()

    # vias of the power grid come in as instances without a name
    if not name:
        continue
    core += box
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if not master.startswith("fakeram"):
        sheet.shapes(cells).insert(box)
        continue

    tile = int(name.split("]")[0].split("[")[1])
    number = 2 * tile + (".u_bank_odd." in name)
    banks[number] = box
    sheet.shapes(srams).insert(box)
    label(f"bank {number} {orientations[instance.trans.rot]}", box, 3)

    # fakeram pins all lie on the macro's west edge
    edge = pya.Box(0, 0, um, instance.cell.bbox().height())
    sheet.shapes(pin_edges).insert(instance.trans * edge)

# columns, middle band and tile channels
sram_area = pya.Box()
for box in banks.values():
    sram_area += box
region("west column", pya.Box(core.left, core.bottom, sram_area.left, core.top), 3, True)
region("east column", pya.Box(sram_area.right, core.bottom, core.right, core.top), 3, True)
band_bottom = min(box.top for box in banks.values())
band_top = max(box.bottom for box in banks.values())
region("middle band", pya.Box(sram_area.left, band_bottom, sram_area.right, band_top), 3)
for tile in range(len(banks) // 2):
    even, odd = sorted((banks[2 * tile], banks[2 * tile + 1]), key=lambda box: box.left)
    region(f"tile {tile} channel", pya.Box(even.right, even.bottom, odd.left, even.top), 3, True)

view = pya.LayoutView()
view.show_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

view.clear_layers()
for layer, frame, fill, pattern, width in (
    (cells, 0x8fa8c8, 0x8fa8c8, 0, 0),
    (srams, 0x8a5a00, 0xf5d9a0, 0, 2),
    (pin_edges, 0xc0392b, 0xc0392b, 0, 1),
    (regions, 0x202020, 0x202020, 1, 2),
    (backgrounds, 0xffffff, 0xffffff, 0, 0),
    (labels, 0x000000, 0x000000, 0, 1),
):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image_with_options(picture, 1600, 1160, 0, 2, 0, pya.DBox(), False)
