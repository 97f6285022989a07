"""Hold routed signal nets as special wiring while the detailed router works on the others.

The detailed router has no incremental mode: given a routed database it routes every net again. For the
change stage's route, each routed net that did not change has its wire detached and drawn again as special
wiring, which the router treats as fixed shapes and does not route. After the route each held net gets its own
wire back, unchanged, and loses the special wiring.

The shapes come from the wire's decoder. A RECT entry (a patch that the router adds for minimum area) has its
corner offsets only in the raw wire data, so those are read from there in the same order.
"""

import odb

D = odb.dbWireDecoder
RAW_RECT = 14  # raw opcode of a RECT entry; its other three offsets follow it as operands
RAW_OPCODE_MASK = 0x1F


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def segment_box(net, width, start, end):
    hw = width // 2
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    if y1 == y2 and x1 != x2:
        return (x1 - e1, y1 - hw, x2 + e2, y1 + hw)
    if x1 == x2 and y1 != y2:
        return (x1 - hw, y1 - e1, x1 + hw, y2 + e2)
    if x1 == x2 and y1 == y2:
        half = max(e1, e2, hw)
        return (x1 - half, y1 - half, x1 + half, y1 + half)
    raise RuntimeError(f"{net.getName()}: diagonal wire segment")


def wire_shapes(net):
    """The net's wire as segments (layer, x1, y1, x2, y2) and vias (via, x, y)."""
    wire = net.getWire()
    rects = raw_rects(wire)
    used_rects = 0
    segments, vias = [], []
    decoder = D()
    decoder.begin(wire)
    layer = width = rule = previous = point = None
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        if opcode == D.PATH:
            layer = decoder.getLayer()
            rule = None
            width = layer.getWidth()
            previous = None
        elif opcode == D.RULE:
            rule = decoder.getRule()
            width = rule.getWidth()
        elif opcode in (D.POINT, D.POINT_EXT):
            if opcode == D.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            current = (x, y, extension)
            if previous is not None:
                segments.append((layer,) + segment_box(net, width, previous, current))
            previous = current
            point = (x, y)
        elif opcode in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
            vias.append((via, point[0], point[1]))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            if rule is None:
                width = layer.getWidth()
            previous = (point[0], point[1], width // 2)
        elif opcode == D.RECT:
            dx1, dy1, dx2, dy2 = rects[used_rects]
            used_rects += 1
            segments.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif opcode in (D.ITERM, D.BTERM):
            pass
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} is not handled")
        opcode = decoder.next()
    if used_rects != len(rects):
        raise RuntimeError(f"{net.getName()}: {len(rects)} patches in the wire, {used_rects} decoded")
    return segments, vias


def shape_key(net):
    segments, vias = wire_shapes(net)
    return ([(layer.getName(),) + tuple(box) for layer, *box in segments],
            [(via.getName(), x, y) for via, x, y in vias])


def path_shapes(net):
    """The same wire by the database's own path iterator, which leaves out the patches."""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(net.getWire())
    segments, vias = [], []
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias.append((via.getName(), x, y))
            else:
                segments.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                 shape.xMax(), shape.yMax()))
    return segments, vias


def check_decoding(block):
    """Every path-iterator shape of every routed net is among the decoded ones, and the decoded ones add
    only the patches. Returns (nets, mismatches, patches)."""
    nets = mismatches = patches = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        nets += 1
        segments, vias = shape_key(net)
        reference_segments, reference_vias = path_shapes(net)
        count = len(raw_rects(net.getWire()))
        patches += count
        extra = set(segments) - set(reference_segments)
        if (not set(reference_segments) <= set(segments) or set(vias) != set(reference_vias)
                or len(extra) > count):
            mismatches += 1
            if mismatches <= 5:
                print(f"decoding mismatch on {net.getName()}")
    return nets, mismatches, patches


def hold(block, routed_names):
    """Detach the wire of every routed signal net not in routed_names and draw it as special wiring."""
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed_names:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        segments, vias = wire_shapes(net)
        wire.detach()
        net.clearGuides()
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in segments:
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(special, via, x, y, "NONE")
        net.setSpecial()
        held.append((net, wire))
    return held


def release(held):
    for net, wire in held:
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
