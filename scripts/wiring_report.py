# Wiring report of a routed database

import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument('--odb', required=True)
parser.add_argument('--count', type=int, default=15)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def layer_lengths(net):
    lengths = collections.Counter()
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            lengths[shape.layer.getName()] += max(shape.shape.getDX(), shape.shape.getDY()) / micron
    return lengths


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return '%s (%s)' % (iterm.getInst().getName(), iterm.getInst().getMaster().getName())
    for bterm in net.getBTerms():
        return 'port ' + bterm.getName()
    return 'none'


def layers_text(lengths):
    return ' '.join('%s %.0f' % (layer, lengths[layer]) for layer in sorted(lengths))


# Measure every routed net
print('wiring_report: reading %s' % args.odb, flush=True)
clock = []
signal = []
unrouted = 0
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    lengths = layer_lengths(net)
    if not lengths:
        if net.getITermCount() + net.getBTermCount() > 1:
            unrouted += 1
        continue
    entry = (sum(lengths.values()), net, lengths)
    (clock if net.getSigType() == 'CLOCK' else signal).append(entry)

# Clock wiring by layer, tree nets apart from leaf nets
def is_leaf(net):
    return any(iterm.getMTerm().getName() == 'CLK' for iterm in net.getITerms())


for label, entries in (('tree', [entry for entry in clock if not is_leaf(entry[1])]),
                       ('leaf', [entry for entry in clock if is_leaf(entry[1])])):
    total = collections.Counter()
    for length, net, lengths in entries:
        total.update(lengths)
    print('Clock wiring by layer, %d %s nets' % (len(entries), label))
    for layer in sorted(total):
        print('  %-5s %10.0f um  %5.1f%%' % (layer, total[layer], 100.0 * total[layer] / sum(total.values())))
    low = [entry for entry in entries if entry[2]['met1'] + entry[2]['met2'] > 30.0]
    print('  %s nets with more than 30 um on met1 and met2: %d' % (label, len(low)))
    for length, net, lengths in sorted(low, key=lambda entry: -(entry[2]['met1'] + entry[2]['met2']))[:args.count]:
        print('    %-40s %7.0f um  %s' % (net.getName(), length, layers_text(lengths)))

# Longest clock nets
print('Longest clock nets')
for length, net, lengths in sorted(clock, key=lambda entry: -entry[0])[:args.count]:
    print('  %-40s %7.0f um  %3d loads  %s  from %s' % (net.getName(), length, net.getITermCount() - 1,
                                                        layers_text(lengths), driver_of(net)))

# Longest unbuffered signal nets
print('Longest signal nets')
for length, net, lengths in sorted(signal, key=lambda entry: -entry[0])[:args.count]:
    print('  %-40s %7.0f um  %3d loads  %s  from %s' % (net.getName(), length, net.getITermCount() - 1,
                                                        layers_text(lengths), driver_of(net)))

# Antenna diodes
diodes = sum(1 for inst in block.getInsts() if 'diode' in inst.getMaster().getName())
print('Antenna diodes: %d' % diodes)
print('Nets without routing: %d' % unrouted)
if unrouted:
    print('FAIL wiring_report: %d nets are not routed' % unrouted)
    sys.exit(1)
