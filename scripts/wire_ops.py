# Reads a routed net's wire as its opcodes, and as the shapes that it covers, for the scripts that re-encode wires
# (scripts/segment_wires.py, scripts/hold_wide_wires.py). Only the encoding of a wire is theirs to change.
import odb

Decoder = odb.dbWireDecoder


RECT_OPCODE, OPERAND_OPCODE = 14, 11


def rect_deltas(wire, index):
    """A patch's four offsets from the point before it, as stored in the wire (getRect is not wrapped, and getShape
    gives a patch an empty box)."""
    codes = [wire.getOpcode(index + k) & 0x1f for k in range(4)]
    if codes != [RECT_OPCODE] + [OPERAND_OPCODE] * 3:
        raise RuntimeError(f"{wire.getNet().getName()}: patch at {index} reads opcodes {codes}")
    return tuple(wire.getData(index + k) for k in range(4))


def read_ops(net):
    """The wire's opcodes with what each holds; a patch is read as its box, since getRect is not wrapped."""
    wire = net.getWire()
    decoder = Decoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return ops
        if op == Decoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif op == Decoder.JUNCTION:
            ops.append(("junction", decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer()))
        elif op == Decoder.POINT:
            ops.append(("point", decoder.getPoint(), decoder.getJunctionId()))
        elif op == Decoder.POINT_EXT:
            ops.append(("point", decoder.getPoint_ext(), decoder.getJunctionId()))
        elif op == Decoder.VIA:
            ops.append(("via", decoder.getVia(), decoder.getJunctionId()))
        elif op == Decoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia(), decoder.getJunctionId()))
        elif op == Decoder.RECT:
            ops.append(("rect", rect_deltas(wire, decoder.getJunctionId())))
        elif op == Decoder.ITERM:
            ops.append(("iterm", decoder.getITerm()))
        elif op == Decoder.BTERM:
            ops.append(("bterm", decoder.getBTerm()))
        elif op == Decoder.RULE and ops and ops[-1][0] in ("path", "junction"):
            # A non-default rule belongs to the path that it follows.
            ops[-1] = ops[-1] + (decoder.getRule(),)
        else:
            raise RuntimeError(f"{net.getName()}: opcode {op} is not handled")


def shapes_of(net):
    """Every segment, via and patch of the wire as (layer or via name, box). A patch is placed from its offsets and
    the point before it; any shape that cannot be read stops the script."""
    wire = net.getWire()
    decoder = Decoder()
    decoder.begin(wire)
    shapes = []
    starts_path = False
    layer, last = None, None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            return shapes
        if op in (Decoder.PATH, Decoder.JUNCTION):
            starts_path = True
            layer = decoder.getLayer()
            continue
        if op in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if op == Decoder.POINT else decoder.getPoint_ext()
            if starts_path:
                starts_path = False
                last = (point[0], point[1])
                continue
            last = (point[0], point[1])
        if op == Decoder.RECT:
            if last is None or layer is None:
                raise RuntimeError(f"{net.getName()}: a patch with no point before it")
            dx1, dy1, dx2, dy2 = rect_deltas(wire, decoder.getJunctionId())
            shapes.append([layer.getName(), last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2])
            continue
        if op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if op == Decoder.VIA else decoder.getTechVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer.getName() == top.getName() else top
        if op not in (Decoder.POINT, Decoder.POINT_EXT, Decoder.VIA, Decoder.TECH_VIA):
            continue
        starts_path = False
        shape = odb.dbShape()
        wire.getShape(decoder.getJunctionId(), shape)
        box = [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            shapes.append(["via:" + via.getName()] + box)
        elif shape.getTechLayer() is not None:
            shapes.append([shape.getTechLayer().getName()] + box)
        else:
            raise RuntimeError(f"{net.getName()}: the shape at {decoder.getJunctionId()} cannot be read")


def encode(net, ops):
    """Writes NET's wire again from OPS, as read_ops gives them. A point op may carry None for its junction id, for a
    point that nothing refers to; a rect op is placed from the point before it."""
    odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    ids = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            encoder.newPath(op[1], op[2], *op[3:])
        elif kind == "junction":
            encoder.newPath(ids[op[1]], op[2], *op[4:])
        elif kind == "point":
            ids[op[2]] = encoder.addPoint(*op[1])
        elif kind == "via":
            ids[op[2]] = encoder.addVia(op[1])
        elif kind == "tech_via":
            ids[op[2]] = encoder.addTechVia(op[1])
        elif kind == "rect":
            encoder.addRect(*op[1])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        elif kind == "bterm":
            encoder.addBTerm(op[1])
        else:
            raise RuntimeError(f"{net.getName()}: op {kind} cannot be encoded")
    encoder.end()
