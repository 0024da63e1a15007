# nc_core GDS merge

import hashlib
import os
import re
import sys

import pya


def log(text):
    print(text, flush=True)


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def own_shapes(layout, cell, keys):
    drawn = []
    for index, key in sorted(keys.items(), key=lambda item: item[1]):
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        region = pya.Region(shapes)
        region.merge()
        polygons = sorted(str(polygon) for polygon in region.each())
        texts = sorted(set("{} {}".format(shape.text_string, shape.text_trans)
                           for shape in shapes.each(pya.Shapes.STexts)))
        if polygons or texts:
            drawn.append((key, polygons, texts))
    return drawn


def instance_key(instance):
    array = instance.cell_inst
    return "{} {} {} {} {}".format(array.cplx_trans, array.a, array.b, array.na, array.nb)


def signatures(layout, roots):
    # Hash each cell under the roots by its own merged shapes and its placed children, bottom up
    keys = layer_keys(layout)
    wanted = set(roots)
    for root in roots:
        wanted.update(layout.cell(root).called_cells())
    result = {}
    for index in layout.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = layout.cell(index)
        digest = hashlib.sha256()
        for key, polygons, texts in own_shapes(layout, cell, keys):
            digest.update(repr((key, polygons, texts)).encode())
        placed = sorted((instance_key(instance), result[instance.cell_index])
                        for instance in cell.each_inst())
        digest.update(repr(placed).encode())
        result[index] = digest.hexdigest()
    return result


def same_cell(source, source_cell, target, target_cell, mapping):
    source_drawn = own_shapes(source, source_cell, layer_keys(source))
    target_drawn = own_shapes(target, target_cell, layer_keys(target))
    if source_drawn != target_drawn:
        return False
    source_placed = sorted((instance_key(instance), mapping[instance.cell_index])
                           for instance in source_cell.each_inst())
    target_placed = sorted((instance_key(instance), instance.cell_index)
                           for instance in target_cell.each_inst())
    return source_placed == target_placed


def copy_cell(source, source_cell, target, target_cell, mapping):
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target_cell.insert(array)


def unique_name(layout, name, owner):
    candidate = "{}_{}".format(name, owner)
    number = 1
    while layout.has_cell(candidate):
        number += 1
        candidate = "{}_{}{}".format(name, owner, number)
    return candidate


def merge_stream(layout, path):
    # Merge one stream file cell by cell, children first.
    # KLayout's plain read adds a file's shapes to any cell of the same name, and each run's DEF
    # names its vias after the cut array alone, so the cluster's VIA_VIA56_3_2_66_58 took on the
    # top's wider M6 enclosure. A cell here fills an empty cell of its name, is shared with an
    # identical one, and is renamed after the file's top cell otherwise.
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        log("[ERROR] {} has a database unit of {} against {}".format(path, source.dbu, layout.dbu))
        return None, 1
    tops = list(source.top_cells())
    owner = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(path))[0]
    mapping = {}
    filled = shared = renamed = added = 0
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        target = layout.cell(cell.name) if layout.has_cell(cell.name) else None
        if target is not None and target.is_empty():
            filled += 1
        elif target is not None and same_cell(source, cell, layout, target, mapping):
            mapping[index] = target.cell_index()
            shared += 1
            continue
        elif target is not None:
            name = unique_name(layout, cell.name, owner)
            log("[INFO] {} in {} differs from the cell of that name, kept as {}".format(
                cell.name, os.path.basename(path), name))
            target = layout.create_cell(name)
            renamed += 1
        else:
            target = layout.create_cell(cell.name)
            added += 1
        mapping[index] = target.cell_index()
        copy_cell(source, cell, layout, target, mapping)
    log("[INFO] {}: {} cells filled, {} shared, {} renamed, {} added".format(
        path, filled, shared, renamed, added))
    return source, 0


def compare_block(source, top_layout, names):
    # Hold each named cell in the top to its own file, with every child
    errors = 0
    blocks = [source.cell(name) for name in names]
    placed_cells = [top_layout.cell(name) for name in names]
    source_signatures = signatures(source, [block.cell_index() for block in blocks])
    top_signatures = signatures(top_layout, [placed.cell_index() for placed in placed_cells])
    for block, placed in zip(blocks, placed_cells):
        if source_signatures[block.cell_index()] == top_signatures[placed.cell_index()]:
            continue
        errors += 1
        log("[ERROR] {} is not drawn as in its own GDS".format(block.name))
        report_difference(source, block, top_layout, placed)
    return errors


def report_difference(source, block, top_layout, placed):
    # Name each child cell and layer that differs
    top_by_name = {top_layout.cell(index).name: index for index in [placed.cell_index()] + list(placed.called_cells())}
    checked = set()
    for index in [block.cell_index()] + list(block.called_cells()):
        cell = source.cell(index)
        if cell.name in checked:
            continue
        checked.add(cell.name)
        if cell.name not in top_by_name:
            log("[ERROR]   child {} is missing".format(cell.name))
            continue
        other = top_layout.cell(top_by_name[cell.name])
        mine = dict((key, (polygons, texts)) for key, polygons, texts in
                    own_shapes(source, cell, layer_keys(source)))
        theirs = dict((key, (polygons, texts)) for key, polygons, texts in
                      own_shapes(top_layout, other, layer_keys(top_layout)))
        for key in sorted(set(mine) | set(theirs)):
            if mine.get(key) == theirs.get(key):
                continue
            difference = drawn_region(source, cell, key) ^ drawn_region(top_layout, other, key)
            log("[ERROR]   {} layer {}/{}: XOR of {} polygons within {} um, {} labels against {}".format(
                cell.name, key[0], key[1], difference.count(), difference.bbox().to_dtype(source.dbu),
                len(mine.get(key, ([], []))[1]), len(theirs.get(key, ([], []))[1])))
        placed_here = sorted(instance_key(instance) for instance in cell.each_inst())
        placed_there = sorted(instance_key(instance) for instance in other.each_inst())
        if placed_here != placed_there:
            log("[ERROR]   {}: {} children in its own GDS, {} in the top, or placed otherwise".format(
                cell.name, len(placed_here), len(placed_there)))


def drawn_region(layout, cell, key):
    index = layout.find_layer(key[0], key[1])
    return pya.Region(cell.shapes(index)) if index is not None else pya.Region()


def merge(tech_file, layer_map, in_def, design_name, in_files, seal_file, out_file, allow_empty):
    errors = 0

    # Read the DEF with the technology's LEF
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    if layer_map:
        options.lefdef_config.map_file = layer_map
    layout = pya.Layout()
    layout.read(in_def, options)
    top_index = layout.cell(design_name).cell_index()

    # Empty the LEF cells, keeping the DEF's vias and fill
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    # Merge the kit's and the blocks' stream files
    sources = []
    for path in in_files.split():
        source, failed = merge_stream(layout, path)
        errors += failed
        if source is not None:
            sources.append(source)

    # Keep the top's tree alone
    final = pya.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(design_name)
    top.copy_tree(layout.cell(design_name))

    # Check for empty and orphan cells
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                log("[WARNING] LEF cell {} is empty, as GDS_ALLOW_EMPTY allows".format(cell.name))
            else:
                log("[ERROR] LEF cell {} has no GDS cell and is empty".format(cell.name))
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            log("[ERROR] orphan cell {}".format(cell.name))
            errors += 1

    # Place the seal ring, if any
    if seal_file:
        final.read(seal_file)
        for cell in final.top_cells():
            if cell.cell_index() != top.cell_index():
                log("[INFO] {} placed in {}".format(cell.name, design_name))
                top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))

    final.write(out_file)
    log("[INFO] wrote {}".format(out_file))

    # Check every block that the top places against its own file
    written = pya.Layout()
    written.read(out_file)
    for source in sources:
        names = [cell.name for cell in source.top_cells() if written.has_cell(cell.name)]
        log("[INFO] checking {} of the {} top cells of a stream file".format(
            len(names), len(list(source.top_cells()))))
        errors += compare_block(source, written, names)
    if not errors:
        log("[INFO] every cell is drawn as in the file that it came from")
    return errors


def check(top_path, block_paths):
    top_layout = pya.Layout()
    top_layout.read(top_path)
    errors = 0
    for path in block_paths:
        log("[INFO] checking {} in {}".format(path, top_path))
        source = pya.Layout()
        source.read(path)
        names = [cell.name for cell in source.top_cells()]
        missing = [name for name in names if not top_layout.has_cell(name)]
        for name in missing:
            log("[ERROR] {} is not in the top's layout".format(name))
        errors += len(missing)
        errors += compare_block(source, top_layout, [name for name in names if name not in missing])
    if not errors:
        log("[INFO] every block is drawn as in its own GDS")
    return errors


# Run by klayout -r with the -rd variables of the flow's def2stream.py, or alone as
# "gds_merge.py check TOP.gds BLOCK.gds ..." to hold a streamed top to its blocks' own GDS
if __name__ == "__main__":
    if "in_def" in globals():
        failures = merge(tech_file, layer_map, in_def, design_name, in_files,  # noqa: F821
                         seal_file, out_file, os.environ.get("GDS_ALLOW_EMPTY", ""))  # noqa: F821
        log("[INFO] merge finished with {} errors".format(failures))
        sys.exit(1 if failures else 0)
    elif len(sys.argv) >= 4 and sys.argv[1] == "check":
        failures = check(sys.argv[2], sys.argv[3:])
        log("[INFO] check finished with {} errors".format(failures))
        sys.exit(1 if failures else 0)
    else:
        log("usage: gds_merge.py check TOP.gds BLOCK.gds ..., or klayout -rd ... -r gds_merge.py")
        sys.exit(2)
