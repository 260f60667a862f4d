# Restores each hardened block's own cells in a merged GDS. Run by klayout:
#   klayout -zz -r scripts/gds_blocks.py -rd gds=TOP.gds -rd def=TOP.def -rd lyt=klayout.lyt
#       -rd top=NAME -rd blocks="BLOCK=BLOCK.gds ..."
# The stream merge joins cells of one name, so a via cell that the top's DEF and a block's GDS both
# define (VIA_VIA45_1_2_58_58, whose M4 and M5 differ) was drawn as the union of both, in the top
# and in the block. Such a cell keeps its name inside the block, with the block's shapes, and the
# top's copy is renamed after the top, with the shapes that the top's DEF gives it.

import sys

import pya


def shapes_of(layout, cell):
    found = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = pya.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found


def refill(layout, cell, source_layout, source):
    cell.clear_shapes()
    for (layer, datatype), region in shapes_of(source_layout, source).items():
        cell.shapes(layout.layer(layer, datatype)).insert(region)


def same(first_layout, first, second_layout, second):
    a = shapes_of(first_layout, first)
    b = shapes_of(second_layout, second)
    if set(a) != set(b):
        return False
    return all((a[key] ^ b[key]).is_empty() for key in a)


def main():
    merged = pya.Layout()
    merged.read(gds)
    technology = pya.Technology()
    technology.load(lyt)
    own = pya.Layout()
    own.read(globals()["def"], technology.load_layout_options)
    fixed = 0
    for entry in blocks.split():
        name, path = entry.split("=", 1)
        library = pya.Layout()
        library.read(path)
        if merged.dbu != library.dbu:
            print("GDS BLOCKS FAIL: %s has another database unit" % path)
            return 1
        block = merged.cell(name)
        if block is None:
            print("GDS BLOCKS FAIL: %s has no cell %s" % (gds, name))
            return 1
        inside = {merged.cell(index).name for index in block.called_cells()} | {name}
        for cell_name in sorted(inside - {name}):
            ours = merged.cell(cell_name)
            theirs = library.cell(cell_name)
            if theirs is None:
                print("GDS BLOCKS FAIL: %s has no cell %s" % (path, cell_name))
                return 1
            if same(merged, ours, library, theirs):
                continue
            if list(theirs.each_inst()):
                print("GDS BLOCKS FAIL: %s differs and has subcells" % cell_name)
                return 1
            ours.name = "%s_%s" % (top, cell_name)
            if own.cell(cell_name) is not None:
                refill(merged, ours, own, own.cell(cell_name))
            restored = merged.create_cell(cell_name)
            refill(merged, restored, library, theirs)
            for parent_index in list(ours.each_parent_cell()):
                parent = merged.cell(parent_index)
                if parent.name not in inside:
                    continue
                for instance in list(parent.each_inst()):
                    if instance.cell_index == ours.cell_index():
                        instance.cell_index = restored.cell_index()
            if not list(ours.each_parent_cell()):
                merged.delete_cell(ours.cell_index())
            print("gds blocks: %s restored inside %s" % (cell_name, name))
            fixed += 1
        if not same(merged, block, library, library.cell(name)):
            print("GDS BLOCKS FAIL: %s still differs from %s" % (name, path))
            return 1
    merged.write(gds)
    print("gds blocks: %d cells restored, %s written" % (fixed, gds))
    return 0


sys.exit(main())
