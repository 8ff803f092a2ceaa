import odb

DECODER = odb.dbWireDecoder
PATHS = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)


# SHAPES
# The wire's shapes as the DEF writer draws them: segments with half-width extensions unless a
# point gives its own, vias, and the router's patches. The patches are offsets from the last
# point, which the decoder keeps in the wire's raw data.
def shapes(wire):
    result = []
    decoder = DECODER()
    decoder.begin(wire)
    points = {}
    layer = width = last = None
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            return result
        if opcode in PATHS:
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = points.get(decoder.getJunctionValue()) if opcode != DECODER.PATH else None
            if opcode == DECODER.PATH and decoder.peek() == DECODER.RULE:
                decoder.next()
                width = decoder.getRule().getWidth()
            if opcode in (DECODER.SHORT, DECODER.VWIRE):
                last = None
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None:
                x0, y0, extension0 = last
                half = width // 2
                if y0 == y:
                    low, high = (x0, extension0), (x, extension)
                    if low[0] > high[0]:
                        low, high = high, low
                    result.append((layer.getName(), low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif x0 == x:
                    low, high = (y0, extension0), (y, extension)
                    if low[0] > high[0]:
                        low, high = high, low
                    result.append((layer.getName(), x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    raise ValueError("diagonal segment in %s" % wire.getNet().getName())
            last = (x, y, extension)
            points[decoder.getJunctionId()] = last
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getTechVia() if opcode == DECODER.TECH_VIA else decoder.getVia()
            x, y = last[0], last[1]
            result.append(("via " + via.getName(), x, y, x, y))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last = (x, y, width // 2)
            points[decoder.getJunctionId()] = last
        elif opcode == DECODER.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + step) for step in range(4))
            result.append((layer.getName(), last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))


# COPY
# A wire is replayed into a net of another database, layers and vias found by name. Terminal
# marks are left out, as the DEF writer leaves them.
def copy(source, net):
    block = net.getBlock()
    tech = block.getTech() if hasattr(block, "getTech") else block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = DECODER()
    decoder.begin(source)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        if opcode in PATHS:
            layer = tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            if opcode == DECODER.PATH and decoder.peek() == DECODER.RULE:
                raise ValueError("%s has a non-default rule" % net.getName())
            if opcode == DECODER.PATH:
                encoder.newPath(layer, kind)
            elif opcode == DECODER.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind)
            elif opcode == DECODER.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind)
        elif opcode == DECODER.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == DECODER.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == DECODER.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == DECODER.VIA:
            via = decoder.getVia()
            target = block.findVia(via.getName())
            if target is None:
                target = odb.dbVia.copy(block, via)
            junctions[decoder.getJunctionId()] = encoder.addVia(target)
        elif opcode == DECODER.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + step) for step in range(4)))
    encoder.end()
    return wire


# TCL
# OpenROAD's evalTclString returns an error's message as if it were a result, so a failed command
# would pass unseen: each command runs under catch, and an error raises.
def tcl(design, command):
    design.evalTclString("set ::wires_status [catch {%s} ::wires_result]" % command)
    result = design.evalTclString("set ::wires_result")
    if design.evalTclString("set ::wires_status") != "0":
        raise RuntimeError("%s: %s" % (command.split()[0], result))
    return result
