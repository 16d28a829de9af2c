# Writes a copy of a routed database in which every straight run of a routed net longer than MAX_UM (10 um by
# default) is encoded as collinear pieces of at most that length. Only the encoding changes: the shapes of each
# net stay as they were, which scripts/compare_shapes.py checks from the shapes file written beside the copy.
# The extraction that sign-off runs gives each wire shape one resistor, with its coupling capacitance on one node,
# so the copy shows how much of a long wire's extracted delay and slew comes from that lumping.
# Run: ODB=in.odb OUT_ODB=out.odb [MAX_UM=10] [NETS="a b"] openroad -python -exit scripts/segment_wires.py
import json, math, os, sys
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_ops import encode, read_ops, shapes_of  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
limit = int(round(float(os.environ.get("MAX_UM", "10")) * block.getDbUnitsPerMicron()))


def segment(net):
    """Re-encodes NET with every straight run longer than the limit split by points on it; returns the points added."""
    ops = read_ops(net)
    split = []
    where = {}
    last, layer, added = None, None, 0
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer, last = op[1], None
        elif kind == "junction":
            last, layer = where[op[1]], op[3]
        elif kind == "point":
            x, y = op[1][0], op[1][1]
            if last is not None and (x == last[0] or y == last[1]):
                length = abs(x - last[0]) + abs(y - last[1])
                pieces = math.ceil(length / limit)
                for k in range(1, pieces):
                    split.append(("point", (last[0] + (x - last[0]) * k // pieces,
                                            last[1] + (y - last[1]) * k // pieces), None))
                    added += 1
            where[op[2]] = last = (x, y)
        elif kind in ("via", "tech_via"):
            top, bottom = op[1].getTopLayer(), op[1].getBottomLayer()
            layer = bottom if layer.getName() == top.getName() else top
            where[op[2]] = last
        split.append(op)
    encode(net, split)
    return added


names = os.environ.get("NETS", "").split()
nets = [block.findNet(name) for name in names] if names else \
    [net for net in block.getNets() if not net.isSpecial() and net.getWire() is not None]
if any(net is None for net in nets):
    sys.exit("FAIL segment wires: a named net is not in the database")
record, total, changed = {}, 0, 0
for net in nets:
    before = shapes_of(net)
    added = segment(net)
    if added:
        changed += 1
        total += added
        record[net.getName()] = {"before": before, "after": shapes_of(net)}
json.dump(record, open(os.environ["OUT_ODB"] + ".shapes.json", "w"))
odb.write_db(db, os.environ["OUT_ODB"])
print(f"segment wires: {changed} of {len(nets)} nets re-encoded, {total} points added, pieces of at most "
      f"{limit / block.getDbUnitsPerMicron():.1f} um")
