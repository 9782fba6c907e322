# Top layout boxes for the picture

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument('--odb', required=True)
parser.add_argument('--boxes', required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
micron = float(block.getDbUnitsPerMicron())


def write_box(out, name, box):
    out.write('%s %.3f %.3f %.3f %.3f\n' % (name, box.xMin() / micron, box.yMin() / micron,
                                            box.xMax() / micron, box.yMax() / micron))


def cell_class(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return 'partition' if name == 'corr_part' else 'sram'
    if 'tapvpwrvgnd' in name or 'fill' in name or 'decap' in name:
        return None
    if inst.getName().startswith('sramdrv_'):
        return 'sram_driver'
    if 'diode' in name:
        return 'diode'
    if 'clkbuf' in name or 'clkinv' in name:
        return 'clock_buffer'
    if master.isSequential():
        return 'flop'
    if '__buf' in name or 'dlygate' in name:
        return 'buffer'
    return 'logic'


with open(args.boxes, 'w') as out:
    write_box(out, 'die', block.getDieArea())
    counts = {}

    # Write one box per cell, sorted into classes
    for inst in block.getInsts():
        name = cell_class(inst)
        if name is None:
            continue
        counts[name] = counts.get(name, 0) + 1
        write_box(out, name, inst.getBBox())

    # Write the routed wires of the clock nets
    segments = 0
    for net in block.getNets():
        if net.getSigType() != 'CLOCK' or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if not shape.shape.isVia():
                    write_box(out, 'clock_wire', shape.shape.getBox())
                    segments += 1
    print('top_image_boxes: %s, %d clock wire segments' %
          (', '.join('%d %s' % (count, name) for name, count in sorted(counts.items())), segments))
