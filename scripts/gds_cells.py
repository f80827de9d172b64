# Shapes and instances of a GDS cell

import klayout.db as db


def own_shapes(layout, cell):
    """Shapes drawn in the cell itself, by layer and datatype"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        texts = sorted(str(text) for text in cell.shapes(index).each() if text.is_text())
        if not region.is_empty() or texts:
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def instance_key(name, instance):
    """One instance as text: child name, transformation and array"""
    return f"{name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"


def instances(layout, cell):
    """Instances of the cell as sorted text"""
    return sorted(instance_key(layout.cell(instance.cell_index).name, instance) for instance in cell.each_inst())
