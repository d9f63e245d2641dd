import heapq

# The router gives no weight to a route that ends on an ECLKSYNCB STOP pin,
# so on a full die it detours those nets around congestion and breaks their
# 1.4 ns bound. Each STOP net is routed here on its fastest free path near the
# bound flop and locked before the router starts.
MARGIN = 3


def fastest_path(source, sink, box):
    x0, y0, x1, y1 = box
    best = {str(source): 0}
    reached = {}
    queue = [(0, 0, source)]
    count = 0
    while queue:
        delay, _, wire = heapq.heappop(queue)
        if str(wire) == str(sink):
            break
        if delay > best[str(wire)]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            loc = ctx.getPipLocation(pip)
            if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1) or not ctx.checkPipAvail(pip):
                continue
            target = ctx.getPipDstWire(pip)
            if not ctx.checkWireAvail(target):
                continue
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if total < best.get(str(target), total + 1):
                best[str(target)] = total
                reached[str(target)] = pip
                count += 1
                heapq.heappush(queue, (total, count, target))
    if str(sink) not in reached:
        return None, None
    pips = []
    wire = str(sink)
    while wire != str(source):
        pip = reached[wire]
        pips.append(pip)
        wire = str(ctx.getPipSrcWire(pip))
    return list(reversed(pips)), best[str(sink)]


stop_nets = []
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        stop_nets.append(cell.ports["STOP"].net)
if not stop_nets:
    raise SystemExit("preroute: no ECLKSYNCB in the design")

for net in stop_nets:
    users = list(net.users)
    if len(users) != 1 or net.driver.cell is None or not net.driver.cell.bel:
        raise SystemExit("preroute: %s is not one placed flop driving one STOP pin" % net.name)
    source = ctx.getBelPinWire(net.driver.cell.bel, str(net.driver.port))
    sink = ctx.getBelPinWire(users[0].cell.bel, str(users[0].port))

    ends = [ctx.getBelLocation(net.driver.cell.bel), ctx.getBelLocation(users[0].cell.bel)]
    box = (min(l.x for l in ends) - MARGIN, min(l.y for l in ends) - MARGIN,
           max(l.x for l in ends) + MARGIN, max(l.y for l in ends) + MARGIN)
    pips, delay = fastest_path(source, sink, box)
    if pips is None:
        raise SystemExit("preroute: no free path for %s" % net.name)

    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    print("preroute: %s locked on %d pips, %.2f ns of routing" % (net.name, len(pips), ctx.getDelayNS(delay)))
