# Checks that no other shape touches or crowds the wide wires of a routed database: the segments routed wider than
# their layer's default width (the top's trunk and risers under the 0.544 um clock rule). For each wide segment,
# every wire segment, patch and via box of every other net and every special wire on the same layer is read, and
#   - a shape that overlaps or abuts the segment is a short,
#   - a shape closer than SPACING_UM (0.072 um, the layer's spacing for wires over 0.032 um in the technology LEF)
#     is a spacing fault.
# Shapes closer than the clock rule's own spacing (RULE_SPACING_UM, 0.144 um) are counted apart, for the record; they
# do not fail the check. The detailed router reads a routed net's wide wires at the default width, so it can route
# into them without a violation of its own (scripts/hold_wide_wires.py); this check is the flow's own look at them.
# A database with no wide segment fails, since the check would then have nothing to look at.
# Run: ODB=in.odb [REPORT=file] openroad -python -exit scripts/check_wide_clearance.py
import os, sys
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_ops import shapes_of  # noqa: E402

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
spacing = int(round(float(os.environ.get("SPACING_UM", "0.072")) * dbu))
rule_spacing = int(round(float(os.environ.get("RULE_SPACING_UM", "0.144")) * dbu))
tech = block.getTech()


def via_metals(name):
    """The metal layers of a via, by via name."""
    via = tech.findVia(name) or block.findVia(name)
    if via is None:
        raise RuntimeError(f"via {name} is in neither the technology nor the block")
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


wide, others = {}, {}
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() is not None:
                    others.setdefault(box.getTechLayer().getName(), []).append(
                        (net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        continue
    if net.getWire() is None:
        continue
    for name, x1, y1, x2, y2 in shapes_of(net):
        if name.startswith("via:"):
            # A via's box is the bounding box of its shapes, taken on both of its metals: a via that passes a
            # layer without a wire there still has its enclosure on it.
            for metal in via_metals(name[4:]):
                others.setdefault(metal, []).append((net.getName(), (x1, y1, x2, y2)))
            continue
        layer = tech.findLayer(name)
        box = (x1, y1, x2, y2)
        others.setdefault(name, []).append((net.getName(), box))
        if min(x2 - x1, y2 - y1) > layer.getWidth():
            wide.setdefault(name, []).append((net.getName(), box))

if not wide:
    sys.exit("FAIL wide clearance: the database has no wide segment")


def gap(a, b):
    """Distance between two boxes; 0 when they overlap or abut."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


shorts, faults, near, lines = 0, 0, 0, []
for layer, segments in sorted(wide.items()):
    candidates = others.get(layer, [])
    for owner, seg in segments:
        reach = (seg[0] - rule_spacing, seg[1] - rule_spacing, seg[2] + rule_spacing, seg[3] + rule_spacing)
        for net, box in candidates:
            if net == owner:
                continue
            if box[2] < reach[0] or box[0] > reach[2] or box[3] < reach[1] or box[1] > reach[3]:
                continue
            distance = gap(seg, box)
            if distance >= rule_spacing:
                continue
            if distance == 0:
                shorts += 1
                kind = "short"
            elif distance < spacing:
                faults += 1
                kind = "spacing"
            else:
                near += 1
                continue
            lines.append(f"{kind} {layer}: {owner} and {net} at {box[0] / dbu:.3f} {box[1] / dbu:.3f} um, "
                         f"{distance / dbu:.3f} um apart")

count = sum(len(s) for s in wide.values())
summary = (f"wide clearance: {count} wide segments on {', '.join(sorted(wide))}; {shorts} shorts, {faults} "
           f"closer than {spacing / dbu:.3f} um, {near} within the rule's {rule_spacing / dbu:.3f} um")
if os.environ.get("REPORT"):
    with open(os.environ["REPORT"], "w") as out:
        out.write("\n".join(lines + [("CHECK " if not shorts and not faults else "FAIL ") + summary]) + "\n")
print("\n".join(lines[:20]))
print(("CHECK " if not shorts and not faults else "FAIL ") + summary)
sys.exit(1 if shorts or faults else 0)
