"""Picture of a metal-only change: the cells, the used spares and the new wires round the used spares.

openroad -python -no_init -no_splash -exit scripts/patch_picture.py dump DATABASE TOUCHED_LIST SPARE_PATCH SHAPES
$PYTHON_EXE scripts/patch_picture.py draw SHAPES PNG
"""

import sys

# kinds in drawing order: (fill colour, dither pattern)
KINDS = {
    "cell": (0xb0b8c8, 1),
    "spare": (0xa0a0a0, 0),
    "used": (0xd03030, 0),
    "M2": (0x3070d0, 0),
    "M3": (0x20a040, 0),
    "M4": (0xd08020, 0),
    "window": (0x000000, 1),
}


def dump(database_path, touched_path, patch_path, shapes_path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None:
        sys.exit(f"patch_picture: cannot read {database_path}")
    block = database.getChip().getBlock()
    touched = set(open(touched_path).read().split())
    used = {line.split(",")[0] for line in open(patch_path) if line.startswith("spare_")}
    new_shapes = []
    for name in touched:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    new_shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                                       shape.yMax()))
    if not new_shapes:
        sys.exit("patch_picture: the touched nets have no wire")
    # the window is the used spares and the moved base cells with 8 um round them; longer nets leave it
    patched = [block.findInst(name).getBBox() for name in {line.split(",")[0] for line in open(patch_path)
                                                            if line[0] not in "#i"}]
    margin = 8 * block.getDbUnitsPerMicron()
    left = min(box.xMin() for box in patched) - margin
    bottom = min(box.yMin() for box in patched) - margin
    right = max(box.xMax() for box in patched) + margin
    top = max(box.yMax() for box in patched) + margin
    with open(shapes_path, "w") as stream:
        stream.write(f"window {left} {bottom} {right} {top}\n")
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMax() < left or box.xMin() > right or box.yMax() < bottom or box.yMin() > top:
                continue
            name = inst.getName()
            kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
            if inst.getMaster().isFiller():
                continue
            stream.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for layer_name, x1, y1, x2, y2 in new_shapes:
            if layer_name in KINDS and x2 >= left and x1 <= right and y2 >= bottom and y1 <= top:
                stream.write(f"{layer_name} {x1} {y1} {x2} {y2}\n")
    print(f"patch_picture: {len(new_shapes)} new wire shapes in a window of "
          f"{(right - left) / block.getDbUnitsPerMicron():.1f} x {(top - bottom) / block.getDbUnitsPerMicron():.1f} um")


def draw(shapes_path, png_path, width=1000):
    import os
    import tempfile

    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(KINDS, start=1)}
    window = None
    with open(shapes_path) as stream:
        for line in stream:
            kind, *corners = line.split()
            box = kdb.Box(*map(int, corners))
            if kind == "window":
                window = box
                top.shapes(layers[kind]).insert(kdb.Path([box.p1, kdb.Point(box.left, box.top), box.p2,
                                                          kdb.Point(box.right, box.bottom), box.p1], 40))
            else:
                top.shapes(layers[kind]).insert(box)
    if window is None:
        sys.exit(f"patch_picture: {shapes_path} has no window")
    with tempfile.TemporaryDirectory() as work:
        layout_path = os.path.join(work, "picture.oas")
        layout.write(layout_path)
        view = klay.LayoutView()
        view.load_layout(layout_path, True)
        view.max_hier()
        iterator = view.begin_layers()
        while not iterator.at_end():
            layer = iterator.current()
            kind = list(KINDS)[layer.source_layer - 1]
            color, dither = KINDS[kind]
            layer.fill_color = color
            layer.frame_color = color
            layer.dither_pattern = dither
            layer.width = 1
            view.set_layer_properties(iterator, layer)
            iterator.next()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.zoom_box(kdb.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
        height = int(width * window.height() / window.width()) + 1
        view.save_image(png_path, width, height)
    print(f"patch_picture: wrote {png_path}")


if len(sys.argv) == 6 and sys.argv[1] == "dump":
    dump(*sys.argv[2:])
elif len(sys.argv) == 4 and sys.argv[1] == "draw":
    draw(*sys.argv[2:])
else:
    sys.exit(__doc__)
