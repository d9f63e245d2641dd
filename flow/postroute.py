# nextpnr times neither the route into a DCCA nor a global line, so the route
# into each reset DCCA is written out here. nextpnr also skips, without an
# error, a DCCA net that finds no free global line able to reach logic inputs,
# and such a net must fail the run.
for name, cell in ctx.cells:
    if str(cell.type) != "DCCA" or str(name).startswith("$gbuf$"):
        continue
    source = cell.ports["CLKI"].net
    sink = [user for user in list(source.users) if str(user.cell.name) == str(name)][0]
    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(source, sink))
    print("postroute: %s from %s at %s, %.2f ns of routing"
          % (name, source.driver.cell.name, source.driver.cell.bel, delay))

    line = cell.ports["CLKO"].net
    wires = [str(item.first) for item in list(line.wires)]
    if not any("G_HPBX" in wire for wire in wires):
        raise SystemExit("postroute: %s is not routed on a global line" % line.name)
    print("postroute: %s on a global line to %d pins" % (line.name, len(list(line.users))))
