"""Hold routed signal nets as special wiring while the detailed router works on the others.

The detailed router has no incremental mode: given a routed database it routes every net again. For the
change stage's route, each routed net that did not change has its wire detached and drawn again as special
wiring, which the router treats as fixed shapes. The router writes those shapes out as a wire of the net's
own; after the route that wire is checked against the original and replaced by it, and the special wiring goes.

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
    return wire_shapes_of(net.getWire(), net)


def wire_shapes_of(wire, net):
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
    """Detach the wire of every routed signal net not in routed_names and draw it as special wiring. A net
    with guides is routed even when special, so its guides are kept aside until the release, which gives them
    back for the next incremental global route."""
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed_names:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        segments, vias = wire_shapes(net)
        guides = []
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
        net.clearGuides()
        wire.detach()
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in segments:
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(special, via, x, y, "NONE")
        net.setSpecial()
        held.append((net, wire, guides))
    return held


def canonical(segments, vias):
    return (sorted({(layer.getName(),) + tuple(box) for layer, *box in segments}),
            sorted({(via.getName(), x, y) for via, x, y in vias}))


def release(held):
    """Give each held net its own wire and guides back. The router writes a held net's special shapes out as
    a wire of its own; that wire must hold the same shapes, and is then replaced by the original."""
    differing = []
    for net, wire, guides in held:
        routed = net.getWire()
        if routed is not None:
            if canonical(*wire_shapes(net)) != canonical(*wire_shapes_of(wire, net)):
                differing.append(net.getName())
            odb.dbWire_destroy(routed)
        net.destroySWires()
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
    if differing:
        raise RuntimeError(f"the router changed {len(differing)} held nets, such as {differing[:3]}")
