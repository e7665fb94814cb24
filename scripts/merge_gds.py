import pya

lef_files = lefs.split()
cell_files = cells.split()
black_boxes = globals().get("black_boxes", "").split()
pin_datatype = int(globals().get("pin_datatype", "251"))
drawing_datatype = int(globals().get("drawing_datatype", "0"))

# CELL LAYOUTS
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# ROUTED DESIGN
# Macros with a layout of their own take it; the SRAMs have none and keep their
# LEF pins, so that sign-off treats them as black boxes.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layouts = libraries
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"merge_gds: no cell {design} in {def_file}")

# PINS ON DRAWN METAL
# The map puts port shapes on the pin datatype only, so the wires of the level
# above could stop short of them. Each is copied onto the drawn metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, drawing_datatype)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

# CHECKS
missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != design:
        missing.append(cell.name)
print(f"merge_gds: {design}, {layout.cells()} cells, {copied} pin shapes copied to datatype {drawing_datatype}")
if missing:
    print("merge_gds: cells without a layout: " + " ".join(sorted(missing)))
unexpected = sorted(set(missing) - set(black_boxes))
if unexpected:
    raise SystemExit("merge_gds: no layout for " + " ".join(unexpected) + ", which are no black boxes")

# Without time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.set_format_from_filename(out)
save.gds2_write_timestamps = False
layout.write(out, save)
