# Layer by layer comparison of two GDS files for a metal-only change.
# klayout -b -r scripts/mask_diff.py -rd old=A.gds -rd new=B.gds -rd out=REPORT
# Exits 1 when a layer outside M1 to M9 and V1 to V8, a cell definition or
# a macro placement differs, and 2 when the comparison cannot run.
# -rd deep=0 compares flat copies instead of the hierarchy, about three
# times slower.
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

METAL_LAYERS = {f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 9)}
LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        if source and name:
            names[(int(source[1]), int(source[2]))] = name
    return names


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def layer_index(layout, layer):
    return layout.find_layer(pya.LayerInfo(*layer))


def texts(cell, index):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(pya.Shapes.STexts))


def flat_region(cell, index, store):
    shapes = cell.begin_shapes_rec(index)
    return pya.Region(shapes, store) if store else pya.Region(shapes)


def child_instances(cell):
    layout = cell.layout()
    return sorted(
        (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))
        for instance in cell.each_inst()
    )


# placements of cells without shapes (the fakeram macros), which no layer shows
def empty_cell_placements(layout):
    placements = []
    for cell in layout.each_cell():
        if cell.is_empty():
            for parent in cell.each_parent_inst():
                parent_name = layout.cell(parent.parent_cell_index()).name
                placements.append((parent_name, cell.name, str(parent.child_inst().dcplx_trans)))
    return sorted(placements)


def compare(old_path, new_path, deep):
    names = layer_names(LAYER_PROPERTIES)
    old_layout = read(old_path)
    new_layout = read(new_path)
    old_top = old_layout.top_cell()
    new_top = new_layout.top_cell()
    report = [f"old: {old_path}, top {old_top.name}, {old_layout.cells()} cells",
              f"new: {new_path}, top {new_top.name}, {new_layout.cells()} cells"]
    failures = []
    if old_top.name != new_top.name:
        failures.append(f"top cells differ ({old_top.name}, {new_top.name})")
    if old_layout.dbu != new_layout.dbu:
        raise RuntimeError(f"database units differ ({old_layout.dbu}, {new_layout.dbu})")

    # layers of the flattened top cells
    old_layers = {(info.layer, info.datatype) for info in old_layout.layer_infos()}
    new_layers = {(info.layer, info.datatype) for info in new_layout.layer_infos()}
    store = pya.DeepShapeStore() if deep else None
    report.append(f"{'layer':8} {'name':18} {'xor shapes':>10} {'xor area um2':>14} {'texts':>6}  result")
    changed = []
    outside = []
    for layer in sorted(old_layers | new_layers):
        name = names.get(layer, "not in layer map")
        label = f"{layer[0]}/{layer[1]}"
        if layer not in old_layers or layer not in new_layers:
            side = "old" if layer in old_layers else "new"
            report.append(f"{label:8} {name:18} {'':>10} {'':>14} {'':>6}  only in {side}")
            failures.append(f"{label} {name} only in {side}")
            continue
        old_index = layer_index(old_layout, layer)
        new_index = layer_index(new_layout, layer)
        difference = flat_region(old_top, old_index, store) ^ flat_region(new_top, new_index, store)
        count = 0 if difference.is_empty() else difference.count()
        area = difference.area() * old_layout.dbu ** 2 if count else 0
        labels = len(set(texts(old_top, old_index)) ^ set(texts(new_top, new_index)))
        result = "same"
        if count or labels:
            changed.append(f"{name} ({label})")
            result = "differs"
            if name.split()[0] not in METAL_LAYERS:
                outside.append(label)
                result = "differs, not a metal or via layer"
        report.append(f"{label:8} {name:18} {count:>10} {area:>14.4f} {labels:>6}  {result}")
    if outside:
        failures.append(f"{len(outside)} layers outside M1 to M9 and V1 to V8 differ ({', '.join(outside)})")

    # cell definitions, each cell's own shapes and instances
    layers = sorted(old_layers & new_layers)
    old_cells = {cell.name: cell for cell in old_layout.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.cell_index() != new_top.cell_index()}
    differing = []
    for cell_name in sorted(old_cells.keys() & new_cells.keys()):
        old_cell = old_cells[cell_name]
        new_cell = new_cells[cell_name]
        if child_instances(old_cell) != child_instances(new_cell):
            differing.append(cell_name)
            continue
        for layer in layers:
            old_index = layer_index(old_layout, layer)
            new_index = layer_index(new_layout, layer)
            old_region = pya.Region(old_cell.shapes(old_index))
            new_region = pya.Region(new_cell.shapes(new_index))
            if texts(old_cell, old_index) != texts(new_cell, new_index) or not (old_region ^ new_region).is_empty():
                differing.append(cell_name)
                break
    report.append(f"cells: {len(old_cells.keys() & new_cells.keys())} in both files, {len(differing)} differ")
    for cell_name in differing:
        report.append(f"cell {cell_name} differs")
        failures.append(f"cell {cell_name} differs")

    # A cell in one file alone passes when it holds metals and vias alone,
    # because the router names the new via arrays of a metal change after
    # their sizes.
    for side, layout, cells, others in (("old", old_layout, old_cells, new_cells), ("new", new_layout, new_cells, old_cells)):
        for cell_name in sorted(cells.keys() - others.keys()):
            base = []
            for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
                name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
                if not cells[cell_name].shapes(index).is_empty() and name.split()[0] not in METAL_LAYERS:
                    base.append(name)
            report.append(f"cell {cell_name} only in {side}, on " + (", ".join(base) if base else "metals and vias"))
            if base:
                failures.append(f"cell {cell_name} only in {side}")

    old_placements = empty_cell_placements(old_layout)
    new_placements = empty_cell_placements(new_layout)
    unmatched = len(set(old_placements) ^ set(new_placements))
    report.append(f"empty cells: {len(old_placements)} placements in old, {len(new_placements)} in new, {unmatched} in one file alone")
    if unmatched:
        failures.append(f"{unmatched} placements of empty cells in one file alone")
    report.append("mask-diff: changed layers: " + (", ".join(changed) if changed else "none"))
    return report, failures


old_path = globals().get("old")
new_path = globals().get("new")
report_path = globals().get("out")
start = time.time()
try:
    if not (old_path and new_path and report_path):
        raise RuntimeError("give -rd old=GDS -rd new=GDS -rd out=REPORT")
    report, failures = compare(old_path, new_path, globals().get("deep", "1") != "0")
    verdict = "mask-diff: FAIL: " + "; ".join(failures) if failures else "mask-diff: PASS"
    status = 1 if failures else 0
except Exception as error:
    report = []
    status = 2
    verdict = f"mask-diff: FAIL, the comparison could not run: {error}"
report.append(verdict)
report.append(f"mask-diff: {time.time() - start:.1f} s")

if report_path:
    with open(report_path, "w") as stream:
        stream.write("\n".join(report) + "\n")
for line in report:
    if not line.endswith(" same"):
        print(line)
sys.exit(status)
