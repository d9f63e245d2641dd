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

# The host timing rests on the routes between the SPI pins and their flops,
# which nextpnr reports only as the worst path of all pins into ctrl_clk.
# Each route is written out for flow/crossings.py, and a pin whose route ends
# anywhere but on one flop is written as not found, which fails that check.
io_cells = {}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_IO" and cell.ports["B"].net is not None:
        io_cells[str(cell.ports["B"].net.name)] = cell

for pin in ("spi_sck", "spi_cs_n", "spi_mosi"):
    cell = io_cells.get(pin)
    net = None if cell is None else cell.ports["O"].net
    users = [] if net is None else list(net.users)
    if len(users) != 1 or str(users[0].cell.type) != "TRELLIS_FF":
        print("postroute: %s route not found, %d loads" % (pin, len(users)))
        continue
    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, users[0]))
    print("postroute: %s route %.2f ns, pin %s to %s at %s"
          % (pin, delay, cell.bel, users[0].cell.name, users[0].cell.bel))

cell = io_cells.get("spi_miso")
net = None if cell is None else cell.ports["I"].net
if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_FF":
    print("postroute: spi_miso route not found, no flop drives the pin")
else:
    sink = [user for user in list(net.users) if str(user.cell.name) == str(cell.name)][0]
    delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, sink))
    print("postroute: spi_miso route %.2f ns, %s at %s to pin %s"
          % (delay, net.driver.cell.name, net.driver.cell.bel, cell.bel))
