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

stop_drivers = {}
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        net = cell.ports["STOP"].net
        if net is None or net.driver.cell is None:
            raise SystemExit("preplace: %s has no STOP driver" % name)
        stop_drivers[str(net.name)] = net.driver.cell

if sorted(stop_drivers) != sorted(stop_sites):
    raise SystemExit("preplace: STOP nets %s, expected %s" % (sorted(stop_drivers), sorted(stop_sites)))

for net, site in stop_sites.items():
    flop = stop_drivers[net]
    if str(flop.type) != "TRELLIS_FF":
        raise SystemExit("preplace: STOP net %s is driven by %s" % (net, flop.type))
    ctx.bindBel(site, flop, STRENGTH_USER)
    print("preplace: %s at %s" % (flop.name, site))

# nextpnr only warns after placement about a slice it cannot configure
for site in stop_sites.values():
    if not ctx.isBelLocationValid(site, False):
        raise SystemExit("preplace: %s is not a valid site for its flop" % site)

# optional column band per lane, for example {0: (2, 50), 1: (20, 80)}
bands = eval(os.environ.get("FLOORPLAN_BANDS", "{}"))
for lane, (x0, x1) in bands.items():
    ctx.createRectangularRegion("lane%d" % lane, x0, 0, x1, 95)

# a cell belongs to a lane by its own name or, for cells the packer renamed
# (carry chains), by the names of the nets it drives
def lane_of(name, cell):
    names = [name]
    for port in ("F", "Q", "OFX", "WDO0", "WADO0"):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is not None:
            names.append(str(net.name))
    found = {int(m.group(1)) for m in (re.match(r"lanes\[(\d)\]\.", n) for n in names) if m}
    return found.pop() if len(found) == 1 else None


logic = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
count = {lane: 0 for lane in bands}
for name, cell in ctx.cells:
    if not bands or str(cell.type) not in logic:
        continue
    lane = lane_of(name, cell)
    if lane in bands:
        ctx.constrainCellToRegion(name, "lane%d" % lane)
        count[lane] += 1
for lane in bands:
    print("preplace: lane %d, %d cells in columns %d to %d" % (lane, count[lane], *bands[lane]))
