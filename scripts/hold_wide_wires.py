# Makes the detailed router see the full width of wires routed under a non-default rule, and takes that back.
#
# The detailed router reads a net's existing wires at the layer's default width: it skips the rule that a wire
# path carries (it writes its own wide wires with that rule, and reads them back narrow). A net routed earlier
# under the 0.544 um clock rule, such as the top's trunk, is then seen 0.032 um wide, and the signal route runs
# into it without a violation of its own. The router does read a wire's patches at their full box, so:
#
#   MODE=hold    appends to each such net one patch for every wide segment, equal to the segment's box, each as a
#                path of its own (a point and a patch on the segment's layer);
#   MODE=release removes those patches again (the hold records them on the net, as the property
#                held_wide_patches), and stops if a held net has lost its wide segments. The router may still
#                rewrite a held net where a marker touches it, and then leaves its patches out there; release
#                says so, and the shapes on the wide layers are compared with the hold's all the same.
#
# Only the encoding changes: the shapes that each net covers are the same with and without the patches, since
# every patch lies on its segment. The shapes of every held net, before holding and after release, are written
# beside OUT_ODB (OUT_ODB.shapes.json) for scripts/compare_shapes.py.
#
# On release, BEFORE_SHAPES names the hold's shapes file: the check then compares each released net with the net
# as the hold found it, across whatever route ran in between.
# Run: MODE=hold|release ODB=in.odb OUT_ODB=out.odb [BEFORE_SHAPES=held.odb.shapes.json] \
#          openroad -python -exit scripts/hold_wide_wires.py
import json, os, sys
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_ops import encode, read_ops, shapes_of  # noqa: E402

Decoder = odb.dbWireDecoder
mode = os.environ.get("MODE", "")
if mode not in ("hold", "release"):
    sys.exit("FAIL hold wide wires: MODE must be hold or release")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()


def wide_segments(net):
    """(layer name, box) of every segment of NET that is wider than its layer's default width."""
    wire = net.getWire()
    decoder = Decoder()
    decoder.begin(wire)
    boxes = []
    starts_path = True
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return boxes
        if op in (Decoder.PATH, Decoder.JUNCTION):
            starts_path = op == Decoder.PATH
            continue
        if op in (Decoder.VIA, Decoder.TECH_VIA, Decoder.RECT):
            starts_path = False
            continue
        if op not in (Decoder.POINT, Decoder.POINT_EXT):
            continue
        if starts_path:
            # The first point of a path is where it starts, not a segment.
            starts_path = False
            continue
        shape = odb.dbShape()
        wire.getShape(decoder.getJunctionId(), shape)
        layer = shape.getTechLayer()
        if shape.isVia() or layer is None:
            continue
        width = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
        if width > layer.getWidth():
            boxes.append((layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))


def element_key(layer, point, deltas):
    x, y = point[0], point[1]
    return (layer.getName(), (x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))


def split_patches(ops, held):
    """The wire's ops without the held patches HELD ((layer name, box) each), and the patches found: a held patch
    is a path of its own that holds one point and one patch. The router's own patches look alike, so only those
    that the hold recorded on the net are taken out, each once."""
    wanted = {}
    for key in held:
        wanted[key] = wanted.get(key, 0) + 1
    kept, patches = [], []
    k = 0
    while k < len(ops):
        op = ops[k]
        nxt = ops[k + 1:k + 3]
        if op[0] == "path" and len(op) == 3 and [o[0] for o in nxt] == ["point", "rect"]:
            key = element_key(op[1], nxt[0][1], nxt[1][1])
            if wanted.get(key, 0) > 0:
                wanted[key] -= 1
                patches.append(key)
                k += 3
                continue
        kept.append(op)
        k += 1
    return kept, patches


PROPERTY = "held_wide_patches"


def patch_ops(layer_name, box):
    """A held patch as ops of its own path: a point at the box's centre and the box about it."""
    layer = block.getTech().findLayer(layer_name)
    x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    return [("path", layer, "ROUTED"), ("point", (x, y), None),
            ("rect", (box[0] - x, box[1] - y, box[2] - x, box[3] - y))]


# Every routed net whose wire carries a rule, whether or not the net still has one (the route stage takes the rule
# off nets whose wires were routed under it); on release, every net that the hold marked.
nets, net_ops = [], {}
for net in block.getNets():
    if net.isSpecial():
        continue
    held = odb.dbStringProperty.find(net, PROPERTY)
    if net.getWire() is None:
        if held is not None:
            sys.exit(f"FAIL hold wide wires: {net.getName()} was held and has lost its wire")
        continue
    ops = read_ops(net)
    if held is not None or (mode == "hold" and any(
            op[0] in ("path", "junction") and len(op) > (3 if op[0] == "path" else 4) for op in ops)):
        nets.append(net)
        net_ops[net.getName()] = ops
# On release, the shapes that the hold read before it added the patches, if given, so that the check compares the
# released nets with what they were before the route between hold and release.
earlier = None
if mode == "release" and os.environ.get("BEFORE_SHAPES"):
    earlier = json.load(open(os.environ["BEFORE_SHAPES"]))
record, count = {}, 0
for net in nets:
    ops = net_ops[net.getName()]
    held = odb.dbStringProperty.find(net, PROPERTY)
    before = shapes_of(net)
    if mode == "hold":
        if held is not None:
            sys.exit(f"FAIL hold wide wires: {net.getName()} is held already")
        segments = wide_segments(net)
        if not segments:
            continue
        encode(net, ops + [op for layer, box in segments for op in patch_ops(layer, box)])
        odb.dbStringProperty.create(net, PROPERTY, json.dumps([[layer, list(box)] for layer, box in segments]))
        count += len(segments)
    else:
        keys = [(layer, tuple(box)) for layer, box in json.loads(held.getValue())]
        kept, patches = split_patches(ops, keys)
        encode(net, kept)
        odb.dbProperty.destroy(held)
        if not wide_segments(net):
            sys.exit(f"FAIL hold wide wires: {net.getName()} was held and has lost its wide segments")
        if len(patches) != len(keys):
            # The router rewrote this net's wires in a tile (it rips up a net that a marker touches, guides or
            # not) and left out the patches there. Its wide segments are compared below all the same.
            print(f"hold wide wires: {net.getName()} was rewritten by the router, {len(keys) - len(patches)} of "
                  f"its {len(keys)} patches gone")
        count += len(patches)
        if earlier is not None:
            if net.getName() not in earlier:
                sys.exit(f"FAIL hold wide wires: {net.getName()} is not in the hold's shapes file")
            before = earlier[net.getName()]["before"]
        # Only the layers of the wide segments are compared: the router may route a held net's pin stacks again.
        layers = {layer for layer, _ in keys}
        record[net.getName()] = {"before": [shape for shape in before if shape[0] in layers],
                                 "after": [shape for shape in shapes_of(net) if shape[0] in layers]}
        continue
    record[net.getName()] = {"before": before, "after": shapes_of(net)}
if earlier is not None and sorted(earlier) != sorted(record):
    sys.exit(f"FAIL hold wide wires: {len(earlier)} nets were held and {len(record)} released")
if not record:
    sys.exit(f"FAIL hold wide wires: no net to {mode}")
json.dump(record, open(os.environ["OUT_ODB"] + ".shapes.json", "w"))
odb.write_db(db, os.environ["OUT_ODB"])
print(f"hold wide wires: {mode} {count} patches on {len(record)} nets")
