# Run as: openroad -python -exit scripts/fit_layer_rc.py (ROUTED_DB and
# ROUTED_SPEF in the environment). Prints the layer_rc table of flow/settings.tcl.
import collections
import os
import sys

import numpy
import odb

layers = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
cuts = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6']

# ROUTED LENGTH AND VIAS OF EACH NET
database = odb.dbDatabase.create()
odb.read_db(database, os.environ['ROUTED_DB'])
block = database.getChip().getBlock()
geometry = {}
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND', 'CLOCK') or net.isSpecial() or net.getWire() is None:
        continue
    length = collections.Counter()
    vias = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                vias['V' + via.getBottomLayer().getName()[1:]] += 1
            else:
                length[shape.layer.getName()] += max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / 1000.0
    geometry[net.getName().replace('\\', '')] = [length[name] for name in layers] + [vias[name] for name in cuts]

# EXTRACTED TOTALS
names = {}
totals = {}
net = None
section = None
with open(os.environ['ROUTED_SPEF']) as spef:
    for line in spef:
        if line.startswith('*NAME_MAP'):
            section = 'map'
            continue
        if section == 'map':
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace('\\', '')
                continue
            section = None
        if line.startswith('*D_NET'):
            fields = line.split()
            net = names.get(fields[1], fields[1])
            totals[net] = [float(fields[2]) * 1000.0, 0.0]
            section = None
        elif net and line.startswith('*RES'):
            section = 'res'
        elif net and line.startswith('*END'):
            net = None
        elif net and line.startswith('*'):
            section = None
        elif net and section == 'res':
            fields = line.split()
            if len(fields) >= 4:
                totals[net][1] += float(fields[3])

# FIT
# Nets under 5 um are mostly pin access and vias, and are left out.
rows = [(geometry[name], totals[name]) for name in totals if name in geometry and sum(geometry[name][:6]) >= 5]
if len(rows) < 1000:
    sys.exit('only %d routed nets matched the SPEF' % len(rows))
matrix = numpy.array([row for row, _ in rows])
capacitance = numpy.array([total[0] for _, total in rows])
resistance = numpy.array([total[1] for _, total in rows])
cap_fit = numpy.linalg.lstsq(matrix[:, :6], capacitance, rcond=None)[0]
res_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
print('nets fitted: %d' % len(rows))
print('set layer_rc {')
for index, name in enumerate(layers):
    print('  %s {%.4f %.3f}' % (name, res_fit[index] / 1000.0, cap_fit[index]))
print('}')
print('via resistance (ohm): ' + ' '.join('%s %.1f' % (name, res_fit[6 + index]) for index, name in enumerate(cuts)))
