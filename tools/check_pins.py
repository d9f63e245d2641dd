#!/usr/bin/env python3
"""Check the pin constraints of the deprecoder against the package database.

Prints one line per broken rule and exits with 1 when any rule is broken, or
with 2 when an input cannot be read (a missing file or tool, or a line of the
LPF that is not understood).
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TRELLIS_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
CONFIG_BANK = 8

# interface of each port, by name
INTERFACES = [
    (re.compile(r"rx_(clk|data\[\d+\])$"), "input link"),
    (re.compile(r"tx_(clk|data\[\d+\])$"), "output link"),
    (re.compile(r"(ref_clk|reset_n|irq_n|spi_(sck|cs_n|mosi|miso))$"), "host"),
]

RULES = {
    "input link": {"banks": {6, 7}, "io_type": "LVDS", "diff_resistor": "100"},
    "output link": {"banks": {2, 3}, "io_type": "LVDS", "diff_resistor": None},
    "host": {"banks": {0, 1}, "io_type": "LVCMOS33", "diff_resistor": None},
}

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}

# pull of every single-ended input and drive in mA of every single-ended
# output, as in the port table of the interface manual. The pull is always
# written out, because a PIO left without PULLMODE gets a pull-down.
PULLS = {"ref_clk": "NONE", "reset_n": "UP", "spi_sck": "NONE", "spi_cs_n": "UP", "spi_mosi": "NONE"}
DRIVES = {"spi_miso": "8", "irq_n": "8"}

IO_TYPE_VCCIO = {
    "LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVTTL33": 3.3,
}

# the input link at the fastest upstream clock, 3.4 % over nominal
FREQUENCIES = {
    ("PORT", "ref_clk"): 100.0,
    ("PORT", "rx_clk"): 310.2,
    ("NET", "rx_sclk"): 155.1,
    ("NET", "tx_sclk"): 150.0,
    ("NET", "core_clk"): 90.0,
    ("NET", "ctrl_clk"): 50.0,
    ("NET", "tx_eclk"): 300.0,
    ("NET", "tx_eclk90"): 300.0,
    ("NET", "rx_phy.eclk_upper"): 310.2,
    ("NET", "rx_phy.eclk_lower"): 310.2,
    ("NET", "tx_phy.eclk_upper"): 300.0,
    ("NET", "tx_phy.eclk_lower"): 300.0,
    ("NET", "tx_phy.eclk90_lower"): 300.0,
}


class InputError(Exception):
    pass


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def read_lpf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    lines = []
    for line in text.splitlines():
        line = re.sub(r"(#|//).*", "", line)
        lines.append(line)
    text = "\n".join(lines)
    if text.strip() and not text.rstrip().endswith(";"):
        raise InputError(f"{path}: statement without a closing semicolon at the end")

    lpf = {"locate": [], "iobuf": {}, "frequency": {}, "vccio": {}}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        verb = words[0].upper()
        if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            lpf["locate"].append((unquote(words[2]), unquote(words[4])))
        elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            settings = {}
            for setting in words[3:]:
                if "=" not in setting:
                    raise InputError(f"{path}: cannot parse '{' '.join(words)}'")
                key, value = setting.split("=", 1)
                settings[key.upper()] = unquote(value)
            port = unquote(words[2])
            if port in lpf["iobuf"]:
                raise InputError(f"{path}: second IOBUF for {port}")
            lpf["iobuf"][port] = settings
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            if scale is None:
                raise InputError(f"{path}: unknown unit in '{' '.join(words)}'")
            lpf["frequency"][(words[1], unquote(words[2]))] = float(words[3]) * scale
        elif verb == "BANK" and len(words) in (4, 5) and words[2].upper() == "VCCIO":
            lpf["vccio"].setdefault(int(words[1]), []).append(float(words[3]))
        elif verb == "BLOCK" and len(words) == 2 and words[1] in ("RESETPATHS", "ASYNCPATHS"):
            pass
        else:
            raise InputError(f"{path}: cannot parse '{' '.join(words)}'")
    return lpf


def read_package(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key, {})
        pins[pin] = {
            "site": key,
            "pio": location["pio"],
            "bank": info.get("bank"),
            "function": info.get("function", ""),
        }
    sites = {p["site"]: name for name, p in pins.items()}
    return pins, sites


def expand(name, width, offset=0, upto=False):
    if width == 1 and offset == 0:
        return [name]
    indices = range(offset, offset + width)
    return [f"{name}[{i}]" for i in (reversed(indices) if upto else indices)]


def ports_from_file(path):
    ports = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0].strip()
                if not line:
                    continue
                match = re.fullmatch(r"(in|out|inout)\s+(\w+)(?:\[(\d+)(?::(\d+))?\])?", line)
                if not match:
                    raise InputError(f"{path}:{number}: cannot parse '{line}'")
                direction, name, msb, lsb = match.groups()
                if msb is None:
                    ports[name] = direction
                elif lsb is None:
                    ports[f"{name}[{msb}]"] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in expand(name, high - low + 1, low):
                        ports[bit] = direction
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return ports


def ports_from_design(files, top):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise InputError("yosys not found")
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"cannot read {path}")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if cells.returncode != 0:
        raise InputError("yosys-config failed")
    library = os.path.join(cells.stdout.strip(), "ecp5", "cells_bb.v")
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "ports.json")
        script = (f"read_slang -v {library} {' '.join(files)} --top {top}; "
                  f"hierarchy -top {top}; write_json {output}")
        result = subprocess.run([yosys, "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
        if result.returncode != 0 or not os.path.isfile(output):
            lines = (result.stdout + result.stderr).strip().splitlines()
            errors = [line.strip() for line in lines if "error:" in line.lower()]
            raise InputError("yosys could not read the top: " + " | ".join((errors or lines)[:3]))
        with open(output) as handle:
            design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        raise InputError(f"top module {top} not found")
    ports = {}
    direction_names = {"input": "in", "output": "out", "inout": "inout"}
    for name, port in module["ports"].items():
        net = module.get("netnames", {}).get(name, {})
        for bit in expand(name, len(port["bits"]), net.get("offset", 0), net.get("upto", 0) == 1):
            ports[bit] = direction_names[port["direction"]]
    return ports


def interface_of(port):
    for pattern, interface in INTERFACES:
        if pattern.match(port):
            return interface
    return None


def check(lpf, pins, sites, ports):
    broken = []

    def fail(rule, text):
        broken.append(f"{rule}: {text}")

    # one pin per port, one port per pin
    located = {}
    for port, pin in lpf["locate"]:
        if port in located:
            fail("duplicate-locate", f"{port} is located twice")
        located[port] = pin
    users = {}
    for port, pin in located.items():
        users.setdefault(pin, []).append(port)
    for pin, names in sorted(users.items()):
        if len(names) > 1:
            fail("pin-reused", f"pin {pin} carries {', '.join(sorted(names))}")

    for port in sorted(ports):
        if port not in located:
            fail("missing-locate", f"{port} has no LOCATE")
        if "IO_TYPE" not in lpf["iobuf"].get(port, {}):
            fail("missing-iobuf", f"{port} has no IOBUF with IO_TYPE")
    for port in sorted(set(located) | set(lpf["iobuf"])):
        if port not in ports:
            fail("unknown-port", f"{port} is constrained but is not a top-level port")

    bank_types = {}
    for port, pin in sorted(located.items()):
        info = pins.get(pin)
        if info is None:
            fail("unknown-pin", f"{port} on {pin}, which is not a {PACKAGE} pin")
            continue
        bank = info["bank"]
        if bank == CONFIG_BANK:
            fail("config-bank", f"{port} on {pin} in bank {CONFIG_BANK}")
        interface = interface_of(port)
        if interface is None:
            fail("no-interface", f"{port} belongs to no known interface")
            continue
        rule = RULES[interface]
        settings = lpf["iobuf"].get(port, {})
        io_type = settings.get("IO_TYPE")

        if bank not in rule["banks"]:
            fail("bank-side", f"{port} on {pin} in bank {bank}, {interface} needs banks "
                 + " or ".join(str(b) for b in sorted(rule["banks"])))
        if io_type is not None and io_type != rule["io_type"]:
            fail("io-type", f"{port} is {io_type}, {interface} needs {rule['io_type']}")
        if rule["diff_resistor"] is not None and settings.get("DIFFRESISTOR") != rule["diff_resistor"]:
            fail("termination", f"{port} needs DIFFRESISTOR={rule['diff_resistor']}")

        # differential ports take neither, single-ended inputs a pull and outputs a drive
        if io_type is not None:
            pull, drive = settings.get("PULLMODE"), settings.get("DRIVE")
            direction = ports.get(port)
            single_ended = io_type != "LVDS"
            if single_ended and direction == "in":
                if pull != PULLS.get(port):
                    fail("pullmode", f"{port} has PULLMODE={pull or 'unset'}, needs "
                         + PULLS.get(port, "an entry in the pull table"))
            elif pull is not None:
                fail("pullmode", f"{port} is an {io_type} {direction}put and takes no PULLMODE")
            if single_ended and direction == "out":
                if drive != DRIVES.get(port):
                    fail("drive", f"{port} has DRIVE={drive or 'unset'}, needs "
                         + DRIVES.get(port, "an entry in the drive table"))
            elif drive is not None:
                fail("drive", f"{port} is an {io_type} {direction}put and takes no DRIVE")

        # differential ports sit on the true pin of a bonded pair
        if io_type == "LVDS":
            row, col, pio = info["site"]
            complement = {"A": "B", "C": "D"}.get(pio)
            if complement is None or (row, col, complement) not in sites:
                fail("lvds-pair", f"{port} on {pin} is not the true pin of a bonded pair")
            elif ports.get(port) == "out" and pio != "A":
                fail("lvds-pair", f"{port} on {pin} is an output on a {pio}/{complement} pair, "
                     "true LVDS outputs need an A/B pair")
            elif sites[(row, col, complement)] in users:
                fail("pin-reused", f"complement {sites[(row, col, complement)]} of {pin} is also used")

        if port == "rx_clk" and not re.match(r"PCLKT[67]_\d$", info["function"]):
            fail("rx-clock-pin", f"rx_clk on {pin} ({info['function'] or 'no clock function'}) "
                 "is not a left-side PCLK true pin")
        if port == "ref_clk" and not re.search(r"GPLL\dT_IN$", info["function"]):
            fail("ref-clock-pin", f"ref_clk on {pin} ({info['function'] or 'no clock function'}) "
                 "is not a PLL input true pin")

        if io_type in IO_TYPE_VCCIO and bank is not None:
            bank_types.setdefault(bank, set()).add(IO_TYPE_VCCIO[io_type])

    # one VCCIO per bank, matching the board
    for bank in sorted(set(bank_types) | set(lpf["vccio"])):
        declared = set(lpf["vccio"].get(bank, []))
        needed = bank_types.get(bank, set())
        if len(declared) > 1 or len(lpf["vccio"].get(bank, [])) > 1:
            fail("vccio", f"bank {bank} has more than one VCCIO statement")
        if len(needed) > 1:
            fail("vccio", f"bank {bank} mixes standards for "
                 + " and ".join(f"{v} V" for v in sorted(needed)))
        if needed and not declared:
            fail("vccio", f"bank {bank} is used but has no BANK VCCIO statement")
        if bank == CONFIG_BANK and declared:
            fail("config-bank", f"bank {CONFIG_BANK} has a VCCIO statement")
        for value in sorted(declared | needed):
            if bank in BANK_VCCIO and value != BANK_VCCIO[bank]:
                fail("vccio", f"bank {bank} at {value} V, the board supplies {BANK_VCCIO[bank]} V")

    # every clock has its frequency
    for key, value in FREQUENCIES.items():
        found = lpf["frequency"].get(key)
        if found is None:
            fail("frequency", f"no FREQUENCY {key[0]} {key[1]}")
        elif abs(found - value) > 1e-6:
            fail("frequency", f"FREQUENCY {key[0]} {key[1]} is {found:g} MHz, expected {value:g} MHz")

    return broken


def run_cases(folder, pins, sites, ports):
    """Every case must fail with exactly the rules named on its first line."""
    names = sorted(n for n in os.listdir(folder) if n.endswith(".lpf"))
    if not names:
        raise InputError(f"no cases in {folder}")
    misses = 0
    for name in names:
        path = os.path.join(folder, name)
        with open(path) as handle:
            first = handle.readline()
        match = re.match(r"#\s*expect:\s*(.+)", first)
        if not match:
            raise InputError(f"{path}: first line must be '# expect: <rules>'")
        expected = set(match.group(1).split())
        try:
            found = {line.split(":")[0] for line in check(read_lpf(path), pins, sites, ports)}
        except InputError:
            found = {"error"}
        verdict = "caught" if found == expected else "MISSED"
        misses += found != expected
        print(f"check_pins: case {name}: expected {' '.join(sorted(expected))}, "
              f"got {' '.join(sorted(found)) or 'pass'}, {verdict}")
    print(f"check_pins cases: {len(names) - misses} passed, {misses} failed")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=TRELLIS_IODB)
    parser.add_argument("--ports", help="port list file, one 'in|out|inout name[msb:lsb]' a line")
    parser.add_argument("--top", default="deprec_top")
    parser.add_argument("--save-ports", help="write the port list that was checked to this file")
    parser.add_argument("--cases", help="folder of bad LPFs, each naming its expected rules")
    parser.add_argument("files", nargs="*", help="SystemVerilog sources of the top")
    arguments = parser.parse_args()

    try:
        if arguments.ports:
            ports = ports_from_file(arguments.ports)
        elif arguments.files:
            ports = ports_from_design(arguments.files, arguments.top)
        else:
            raise InputError("no port source, give --ports or the top sources")
        if not ports:
            raise InputError("the port list is empty")
        if arguments.save_ports:
            with open(arguments.save_ports, "w") as handle:
                for port, direction in sorted(ports.items()):
                    handle.write(f"{direction} {port}\n")
        lpf = read_lpf(arguments.lpf)
        pins, sites = read_package(arguments.iodb)
    except InputError as error:
        print(f"check_pins: error: {error}")
        return 2

    broken = check(lpf, pins, sites, ports)
    if arguments.cases and not broken:
        try:
            if run_cases(arguments.cases, pins, sites, ports):
                return 1
        except InputError as error:
            print(f"check_pins: error: {error}")
            return 2
    for line in broken:
        print(f"check_pins: {line}")
    if broken:
        return 1
    print(f"check_pins: {arguments.lpf} passed, {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
