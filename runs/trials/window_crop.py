# Cut a routed database down to one window, for router checker trials
# Run with openroad -python -exit runs/trials/window_crop.py DB OUT X0 Y0 X1 Y1 (um). Nets that lose a pin
# outside the window are listed in OUT.partial.
import sys

import odb

src, dst, x0, y0, x1, y1 = sys.argv[1], sys.argv[2], *[float(v) for v in sys.argv[3:7]]
db = odb.dbDatabase.create(); odb.read_db(db, src)
block = db.getChip().getBlock(); dbu = block.getDbUnitsPerMicron()
wx0, wy0, wx1, wy1 = [round(v * dbu) for v in (x0, y0, x1, y1)]
m = 2 * dbu
def inside(b, a0, b0, a1, b1):
    return b.xMax() >= a0 and b.xMin() <= a1 and b.yMax() >= b0 and b.yMin() <= b1
partial = set()
di = 0
for inst in list(block.getInsts()):
    if inst.getMaster().isBlock(): continue
    if not inside(inst.getBBox(), wx0 - m, wy0 - m, wx1 + m, wy1 + m):
        for it in inst.getITerms():
            n = it.getNet()
            if n is not None and not n.isSpecial(): partial.add(n.getName())
for inst in list(block.getInsts()):
    if inst.getMaster().isBlock(): continue
    if not inside(inst.getBBox(), wx0 - m, wy0 - m, wx1 + m, wy1 + m):
        odb.dbInst_destroy(inst); di += 1
for bterm in list(block.getBTerms()):
    n = bterm.getNet()
    if n is not None and not n.isSpecial():
        partial.add(n.getName()); odb.dbBTerm_destroy(bterm)
dn = 0
for net in list(block.getNets()):
    if net.isSpecial():
        for sw in net.getSWires():
            for box in list(sw.getWires()):
                if not inside(box, wx0, wy0, wx1, wy1):
                    odb.dbSBox_destroy(box)
        continue
    wire = net.getWire()
    keep = False
    if wire is not None:
        it = odb.dbWirePathItr(); it.begin(wire); path = odb.dbWirePath(); ps = odb.dbWirePathShape()
        while not keep and it.getNextPath(path):
            while it.getNextShape(ps):
                s = ps.shape
                if s.isVia():
                    pt = ps.point
                    if wx0 - 100 <= pt.x() <= wx1 + 100 and wy0 - 100 <= pt.y() <= wy1 + 100: keep = True; break
                elif inside(s.getBox(), wx0, wy0, wx1, wy1): keep = True; break
    if not keep and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        odb.dbNet_destroy(net); dn += 1
    elif not keep and len(net.getBTerms()) == 0:
        odb.dbNet_destroy(net); dn += 1
print(f"crop: {di} instances and {dn} nets dropped, {len(block.getInsts())} instances and {len(block.getNets())} nets left")
odb.write_db(db, dst)
open(dst + ".partial", "w").write("\n".join(sorted(partial)) + "\n")
