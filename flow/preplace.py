import os
import re

# STOP retiming flops sit in the slice next to their ECLKSYNCB, because the
# specification bounds the flop-to-STOP route at 1.4 ns and a full die lets
# the placer drift them several columns away
stop_sites = {
    "rx_phy.stop_upper": "X2/Y45/SLICEA.FF0",
    "rx_phy.stop_lower": "X2/Y47/SLICEA.FF0",
    "tx_phy.stop_upper": "X124/Y45/SLICEA.FF0",
    "tx_phy.stop_lower": "X124/Y47/SLICEA.FF0",
    "tx_phy.stop_lower90": "X124/Y48/SLICEA.FF0",
}

# The three-stage synchronizer ahead of each STOP flop and the ctrl_clk flop
# that feeds it are bound beside it as well. The edge clocks reach these flops
# on general routing, so a chain spread over the die loses its clock period to
# skew. Sites run from the last stage back to the ctrl_clk request.
chain_sites = {
    "rx_phy.stop_lower": ["X2/Y47/SLICEA.FF1", "X2/Y47/SLICEB.FF0", "X2/Y47/SLICEB.FF1",
                          "X3/Y47/SLICEA.FF0"],
    "tx_phy.stop_lower": ["X124/Y47/SLICEA.FF1", "X124/Y47/SLICEB.FF0", "X124/Y47/SLICEB.FF1",
                          "X123/Y47/SLICEA.FF0"],
    "tx_phy.stop_lower90": ["X124/Y48/SLICEA.FF1", "X124/Y48/SLICEB.FF0", "X124/Y48/SLICEB.FF1",
                            None],
}
CHAIN_STAGES = 3

stop_drivers = {}
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        net = cell.ports["STOP"].net
        if net is None or net.driver.cell is None:
            raise SystemExit("preplace: %s has no STOP driver" % name)
        stop_drivers[str(net.name)] = net.driver.cell

if sorted(stop_drivers) != sorted(stop_sites):
    raise SystemExit("preplace: STOP nets %s, expected %s" % (sorted(stop_drivers), sorted(stop_sites)))


def data_driver(flop):
    for port in ("M", "DI"):
        if port in flop.ports and flop.ports[port].net is not None:
            driver = flop.ports[port].net.driver.cell
            return driver if driver is not None and str(driver.type) == "TRELLIS_FF" else None
    return None


def clock_of(flop):
    net = flop.ports["CLK"].net
    return None if net is None else str(net.name)


bound = {}


# A flop fed by a LUT is placed with that LUT as one cluster, and the placer
# moves a cluster whose LUT is left free, so the LUT is bound beside it
def lut_of(flop):
    if "DI" not in flop.ports or flop.ports["DI"].net is None:
        return None
    driver = flop.ports["DI"].net.driver.cell
    return driver if driver is not None and str(driver.type) == "TRELLIS_COMB" else None


def bind(flop, site):
    name = str(flop.name)
    if name in bound:
        if bound[name] != site:
            raise SystemExit("preplace: %s wanted at %s and %s" % (name, bound[name], site))
        return True
    lut = lut_of(flop)
    lut_site = site.replace(".FF", ".K")
    if not ctx.checkBelAvail(site) or (lut is not None and not ctx.checkBelAvail(lut_site)):
        return False
    ctx.bindBel(site, flop, STRENGTH_USER)
    if lut is not None:
        ctx.bindBel(lut_site, lut, STRENGTH_USER)
    if not ctx.isBelLocationValid(site, False):
        ctx.unbindBel(site)
        if lut is not None:
            ctx.unbindBel(lut_site)
        return False
    bound[name] = site
    print("preplace: %s at %s" % (name, site) + (" with its LUT" if lut is not None else ""))
    return True


def bind_or_fail(flop, site):
    if not bind(flop, site):
        raise SystemExit("preplace: %s is not a valid site for %s" % (site, flop.name))


for net, site in stop_sites.items():
    flop = stop_drivers[net]
    if str(flop.type) != "TRELLIS_FF":
        raise SystemExit("preplace: STOP net %s is driven by %s" % (net, flop.type))
    bind_or_fail(flop, site)

# walk back from each STOP flop through its synchronizer to the request flop
for net, sites in chain_sites.items():
    flop = stop_drivers[net]
    clock = clock_of(flop)
    for stage in range(CHAIN_STAGES + 1):
        flop = data_driver(flop)
        if flop is None:
            raise SystemExit("preplace: the chain ahead of %s ends after %d flops" % (net, stage))
        same_clock = clock_of(flop) == clock
        if same_clock != (stage < CHAIN_STAGES):
            raise SystemExit("preplace: flop %d ahead of %s is %s, clocked by %s"
                             % (stage + 1, net, flop.name, clock_of(flop)))
        if sites[stage] is not None:
            bind_or_fail(flop, sites[stage])

# both upper STOP flops share their synchronizer with the lower one
for upper, lower in (("rx_phy.stop_upper", "rx_phy.stop_lower"), ("tx_phy.stop_upper", "tx_phy.stop_lower")):
    if str(data_driver(stop_drivers[upper]).name) != str(data_driver(stop_drivers[lower]).name):
        raise SystemExit("preplace: %s and %s do not share a synchronizer" % (upper, lower))

# A domain reset leaves its flop through a DCCA that the packer has already put
# on a global buffer site. nextpnr does not time the route into a DCCA, so the
# flop is bound to the nearest free slice to keep that route short.
flop_sites = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        flop_sites.append((loc.x, loc.y, str(bel)))

for name, cell in ctx.cells:
    if str(cell.type) != "DCCA" or str(name).startswith("$gbuf$"):
        continue
    flop = cell.ports["CLKI"].net.driver.cell
    if flop is None or str(flop.type) != "TRELLIS_FF" or not cell.bel:
        raise SystemExit("preplace: %s is not a placed DCCA driven by a flop" % name)
    buffer = ctx.getBelLocation(cell.bel)
    nearest = sorted(flop_sites, key=lambda s: abs(s[0] - buffer.x) + abs(s[1] - buffer.y))
    if not any(bind(flop, site) for _, _, site in nearest):
        raise SystemExit("preplace: no free slice for %s" % flop.name)

# The host timing holds only while the SPI routes stay short and alike, and
# flow/crossings.py bounds them after routing. The first flop behind each SPI
# input and the flop that drives MISO are bound to the free slice nearest the
# pin.
spi_flops = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or cell.ports["B"].net is None:
        continue
    pin = str(cell.ports["B"].net.name)
    if pin in ("spi_sck", "spi_cs_n", "spi_mosi"):
        net = cell.ports["O"].net
        flops = [] if net is None else [user.cell for user in list(net.users)]
    elif pin == "spi_miso":
        net = cell.ports["I"].net
        flops = [] if net is None or net.driver.cell is None else [net.driver.cell]
    else:
        continue
    if len(flops) != 1 or str(flops[0].type) != "TRELLIS_FF":
        raise SystemExit("preplace: %s is not wired to one flop" % pin)
    spi_flops[pin] = (flops[0], ctx.getBelLocation(str(cell.attrs["BEL"])))

if sorted(spi_flops) != ["spi_cs_n", "spi_miso", "spi_mosi", "spi_sck"]:
    raise SystemExit("preplace: SPI pins %s" % sorted(spi_flops))

for pin, (flop, loc) in sorted(spi_flops.items()):
    nearest = sorted(flop_sites, key=lambda s: abs(s[0] - loc.x) + abs(s[1] - loc.y))
    if not any(bind(flop, site) for _, _, site in nearest):
        raise SystemExit("preplace: no free slice near %s" % pin)

# a later bind can spoil a slice that was valid on its own
for site in bound.values():
    if not ctx.isBelLocationValid(site, False):
        raise SystemExit("preplace: %s is not a valid site for its flop" % site)

# optional regions, each a name prefix and a box, for example
# "lanes[0]:2,2,62,46 rx:2,30,24,62"
regions = {}
for entry in os.environ.get("FLOORPLAN_REGIONS", "").split():
    match = re.fullmatch(r"([\w\[\].]+):(\d+),(\d+),(\d+),(\d+)", entry)
    if not match:
        raise SystemExit("preplace: unparsed region %r" % entry)
    box = tuple(int(v) for v in match.group(2, 3, 4, 5))
    ctx.createRectangularRegion(match.group(1), *box)
    regions[match.group(1)] = box


# a cell belongs to a region by its own name or, for cells the packer renamed
# (carry chains), by the names of the nets it drives
def region_of(name, cell):
    names = [name]
    for port in ("F", "Q", "OFX", "WDO0", "WADO0"):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is not None:
            names.append(str(net.name))
    found = {prefix for prefix in regions for n in names if n.startswith(prefix + ".")}
    return found.pop() if len(found) == 1 else None


logic = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
count = {prefix: 0 for prefix in regions}
for name, cell in ctx.cells:
    if not regions or str(cell.type) not in logic or str(name) in bound:
        continue
    prefix = region_of(name, cell)
    if prefix is not None:
        ctx.constrainCellToRegion(name, prefix)
        count[prefix] += 1
for prefix, box in regions.items():
    if count[prefix] == 0:
        raise SystemExit("preplace: no cell matches region %s" % prefix)
    print("preplace: %s, %d cells in x %d to %d, y %d to %d" % (prefix, count[prefix], box[0], box[2], box[1], box[3]))
