# Run 035: routed length and pin span of every signal net, one line each
# (name, length um, span um, signal type). Run with openroad -python:
#   openroad -python -exit runs/scripts/035_net_lengths.py DB OUT
import sys

import odb
from openroad import Tech

tech = Tech()
db = tech.getDB()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        length = wire.getLength() / 1000.0 if wire else 0.0
        boxes = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
        span = 0.0
        if boxes:
            span = (max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes)
                    + max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)) / 1000.0
        out.write(f"{net.getName()} {length:.1f} {span:.1f} {net.getSigType()}\n")
