#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# LAYER CLASSES
# The layer numbers come from the kit's KLayout technology file
# (platforms/asap7/KLayout/asap7.lyt under FLOW_HOME), whose LEF/DEF layer map
# gives M1 as 19/0 and the metals and vias above it. Everything that is not a
# metal or via at or above M1's number counts as a base layer: the front-end
# layers below M1, and the kit's markers that are numbered above it (SDT 88,
# the threshold layers 97 and 98, BOUNDARY 100, the die area 235).


def read_technology(path):
    root = ElementTree.parse(path).getroot()
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", mapping)}
    if "M1" not in layers:
        raise SystemExit(f"ERROR {path}: no M1 in the LEF/DEF layer map")
    first_metal = layers["M1"][0]
    routing = {layer for name, (layer, datatype) in layers.items()
               if re.fullmatch(r"[MV]\d+", name) and layer >= first_metal}

    names = {}
    properties = root.findtext("layer-properties_file")
    if properties:
        properties_path = os.path.join(os.path.dirname(path), properties)
        for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
            label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and label:
                names[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
    return first_metal, routing, names


def peak_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024


# HIERARCHICAL DIFFERENCE
# LayoutDiff compares every cell of the same name, layer by layer, and each
# cell's instance list. A layer can differ in the flattened top only where it
# differs in some cell's own shapes, in an instance whose cell has shapes on it,
# or in a cell below. Layers that pass this are identical without a flat XOR.
def suspect_layers(base, new):
    local = {}
    instances = {}
    one_sided = set()
    state = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(*_):
        local.setdefault(state["cell"], set()).add(state["layer"])

    def instance(layout):
        return lambda array, _: instances.setdefault(state["cell"], set()).add(
            (layout, layout.cell(array.cell_index).name))

    def dbu_differs(dbu_a, dbu_b):
        raise SystemExit(f"ERROR database units differ: {dbu_a} and {dbu_b}")

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in ("polygon", "box", "path", "edge", "edge_pair"):
        for side in ("a", "b"):
            event = getattr(diff, f"on_{kind}_in_{side}_only")
            event += shape
            setattr(diff, f"on_{kind}_in_{side}_only", event)
    diff.on_instance_in_a_only += instance(base)
    diff.on_instance_in_b_only += instance(new)
    diff.on_layer_in_a_only += lambda info: one_sided.add((info.layer, info.datatype))
    diff.on_layer_in_b_only += lambda info: one_sided.add((info.layer, info.datatype))
    diff.on_dbu_differs += dbu_differs
    # Texts are no mask shapes, so their events are left unhandled.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    diff.compare(base, new, flags)

    def flat_layers(layout):
        indexes = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
        return {cell.name: {(info.layer, info.datatype) for index, info in indexes if not cell.bbox(index).empty()}
                for cell in layout.each_cell()}

    flat = {base: flat_layers(base), new: flat_layers(new)}
    differing = {}
    for layout in (base, new):
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            found = set(local.get(cell.name, ()))
            for side, child in instances.get(cell.name, ()):
                found |= flat[side].get(child, set())
            for child in cell.each_child_cell():
                found |= differing.get(layout.cell(child).name, set())
            differing[cell.name] = differing.get(cell.name, set()) | found
    return differing.get(base.top_cell().name, set()) | one_sided


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, skipping the hierarchical filter")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.technology):
        print(f"ERROR no technology file {arguments.technology}")
        return 2
    first_metal, routing, names = read_technology(arguments.technology)
    started = time.monotonic()

    # READ
    layouts = []
    for path in (arguments.base, arguments.new):
        if not os.path.isfile(path):
            print(f"ERROR no file {path}")
            return 2
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"ERROR {path}: {error}")
            return 2
        if len(layout.top_cells()) != 1:
            print(f"ERROR {path}: {len(layout.top_cells())} top cells")
            return 2
        layouts.append(layout)
    base, new = layouts
    print(f"read in {time.monotonic() - started:.1f} s, peak {peak_mb()} MB")
    if base.top_cell().name != new.top_cell().name:
        print(f"FAIL top cell {base.top_cell().name} -> {new.top_cell().name}")
        print("result: FAIL")
        return 1

    # FILTER
    step = time.monotonic()
    all_layers = sorted({(info.layer, info.datatype) for layout in layouts
                         for info in map(layout.get_info, layout.layer_indexes())})
    suspects = set(all_layers) if arguments.xor_all else suspect_layers(base, new)
    print(f"hierarchical compare in {time.monotonic() - step:.1f} s: {len(suspects)} of {len(all_layers)} layers to XOR")

    # XOR OF THE FLATTENED TOP
    # Deep mode keeps the XOR in the cell hierarchy. A flat XOR of V0 alone took
    # minutes and several GB on the top.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed_routing, changed_base = [], []
    print(f"{'layer':9} {'name':18} {'class':8} result")
    for layer, datatype in all_layers:
        kind = "routing" if layer in routing else "base"
        name = names.get((layer, datatype), "")
        result = "same"
        if (layer, datatype) in suspects:
            step = time.monotonic()
            regions = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)), store)
                       for layout in layouts]
            xor = regions[0] ^ regions[1]
            if xor.is_empty():
                result = f"same (XOR empty, {time.monotonic() - step:.1f} s)"
            else:
                box = xor.bbox()
                unit = base.dbu
                result = (f"DIFFERS within ({box.left * unit:.3f} {box.bottom * unit:.3f}) "
                          f"({box.right * unit:.3f} {box.top * unit:.3f}) um, XOR {time.monotonic() - step:.1f} s")
                (changed_routing if kind == "routing" else changed_base).append(f"{layer}/{datatype} {name}".strip())
        print(f"{f'{layer}/{datatype}':9} {name:18} {kind:8} {result}")

    print(f"routing layers that differ: {', '.join(changed_routing) or 'none'}")
    print(f"base layers that differ: {', '.join(changed_base) or 'none'} (base: below M1 at layer {first_metal}, "
          f"and layers that are neither metal nor via)")
    print(f"compared in {time.monotonic() - started:.1f} s, peak {peak_mb()} MB")
    if changed_base:
        for layer in changed_base:
            print(f"FAIL base layer {layer} differs")
        print("result: FAIL")
        return 1
    print("result: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
