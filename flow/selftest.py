#!/usr/bin/env python3
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

GOOD_LOG = """Info: Max frequency for clock '$glbnet$core_clk': 95.10 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock '$glbnet$tx_sclk': 160.00 MHz (PASS at 150.01 MHz)
"""
MISS_LOG = """Info: Max frequency for clock '$glbnet$core_clk': 85.10 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$tx_sclk': 160.00 MHz (PASS at 150.01 MHz)
"""
HOLD_LOG = GOOD_LOG + "Warning: Hold/min time violation for path 'a' -> 'b': -0.12 ns\n"

STOP_LINES = """Info: Max delay posedge $glbnet$rx_clk$TRELLIS_IO_IN -> <async>                             : 1.12 ns
Info: Max delay posedge $glbnet$tx_eclk              -> <async>                             : 1.25 ns
Info: Max delay posedge tx_eclk90                    -> <async>                             : 1.30 ns
"""
ROUTED = "Info: Routing complete.\n"
FIFO_LINE = "Info: Max delay posedge $glbnet$rx_sclk              -> posedge $glbnet$core_clk            : %s ns\n"
CROSS_GOOD = ROUTED + STOP_LINES + FIFO_LINE % "1.41"
CROSS_SLOW_STOP = ROUTED + STOP_LINES.replace("1.25", "5.10") + FIFO_LINE % "1.41"
CROSS_SLOW_FIFO = ROUTED + STOP_LINES + FIFO_LINE % "7.02"
CROSS_NO_STOP = ROUTED + FIFO_LINE % "1.41"
CROSS_UNKNOWN = CROSS_GOOD + "Info: Max delay posedge $glbnet$spare_clk -> posedge $glbnet$core_clk : 1.00 ns\n"
CROSS_GARBLED = CROSS_GOOD + "Info: Max delay posedge $glbnet$rx_sclk -> 1.00 ns\n"

SPI_GOOD = """postroute: spi_sck route 1.10 ns, pin X74/Y0/PIOA to sck at X74/Y2/SLICEA.FF1
postroute: spi_cs_n route 0.95 ns, pin X74/Y0/PIOB to cs at X74/Y2/SLICEB.FF0
postroute: spi_mosi route 1.02 ns, pin X76/Y0/PIOA to mosi at X76/Y2/SLICEA.FF1
postroute: spi_miso route 0.90 ns, miso at X76/Y2/SLICEA.FF0 to pin X76/Y0/PIOB
"""
SPI_SCK_LATE = SPI_GOOD.replace("sck route 1.10", "sck route 6.00").replace("mosi route 1.02", "mosi route 0.50")
SPI_MOSI_LATE = SPI_GOOD.replace("mosi route 1.02", "mosi route 4.70")
SPI_CS_LATE = SPI_GOOD.replace("cs_n route 0.95", "cs_n route 4.70")
SPI_MISO_SLOW = SPI_GOOD.replace("miso route 0.90", "miso route 3.60")
SPI_NO_MISO = "".join(line + "\n" for line in SPI_GOOD.splitlines() if "spi_miso" not in line)
SPI_NOT_FOUND = SPI_GOOD.replace("spi_mosi route 1.02 ns,", "spi_mosi route not found, 2 loads")

# SPI pins into flops, for the pre- and post-route scripts on a real image
SPI_PINS = """module spi_pins (input clk, input spi_sck, input spi_cs_n, input spi_mosi, output spi_miso);
  reg [1:0] sck_meta, cs_meta, mosi_meta;
  reg miso, enable;
  always @(posedge clk) begin
    sck_meta <= {sck_meta[0], spi_sck};
    cs_meta <= {cs_meta[0], spi_cs_n};
    mosi_meta <= {mosi_meta[0], spi_mosi};
    miso <= sck_meta[1] ^ mosi_meta[1];
    enable <= !cs_meta[1];
  end
  assign spi_miso = enable ? miso : 1'bz;
endmodule
"""
SPI_LPF = """LOCATE COMP "clk" SITE "A19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk" 50 MHz;
""" + "".join(f'LOCATE COMP "{pin}" SITE "{site}";\nIOBUF PORT "{pin}" IO_TYPE=LVCMOS33;\n'
              for pin, site in (("spi_sck", "D12"), ("spi_cs_n", "E12"), ("spi_mosi", "A12"), ("spi_miso", "A13")))

# the SCK flop beside its pin and the MOSI flop at the far corner of the die
FAR_MOSI = """sites = {"spi_sck": "X74/Y2/SLICEA.FF0", "spi_mosi": "X20/Y90/SLICEA.FF0"}
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_IO" and str(cell.ports["B"].net.name) in sites:
        flop = list(cell.ports["O"].net.users)[0].cell
        ctx.bindBel(sites[str(cell.ports["B"].net.name)], flop, STRENGTH_USER)
"""

NINE_LINES = """module nine_lines (input clk, input [8:0] d, output [8:0] q);
  reg [8:0] source, flop;
  wire [8:0] line;
  always @(posedge clk) source <= d;
  genvar i;
  for (i = 0; i < 9; i = i + 1) begin : lines
    DCCA buffer (.CLKI(source[i]), .CE(1'b1), .CLKO(line[i]));
    always @(posedge clk or posedge line[i]) if (line[i]) flop[i] <= 1'b0; else flop[i] <= d[i];
  end
  assign q = flop;
endmodule
"""


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as f:
        f.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(script, *args):
    if script.endswith(".py"):
        command = [sys.executable, os.path.join(HERE, script), *args]
    else:
        command = [script, *args]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# stand-in for ecppack, called as: ecppack --input config --bit image
def fake_ecppack(folder, name, body):
    path = os.path.join(folder, name)
    with open(path, "w") as f:
        f.write(f"#!{sys.executable}\nimport sys\nimage = sys.argv[4]\n{body}\n")
    os.chmod(path, 0o755)
    return path


def seed_folder(folder, name, status=0, timing="PASS", crossings="PASS", bitstream="PASS"):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    reached = "95.10" if timing == "PASS" else "85.10"
    verdict = "ok" if timing == "PASS" else "MISS"
    files = {
        "status": f"{status}\n",
        "timing.txt": f"clock target MHz reached MHz margin\n"
                      f"core_clk 90.00 {reached} 5.7% {verdict}\n"
                      f"hold violations reported: 0\nplace and route time: 9000 s\n{timing}: x\n",
        "crossings.txt": f"from to routed bound\n{crossings}: x\n",
        "bitstream.txt": f"{bitstream}: x\n",
    }
    for file, content in files.items():
        if content is not None:
            write(path, file, content)
    return path


def main():
    folder = sys.argv[1]
    netlist = write(folder, "netlist.json", {"modules": {"deprec_top": {"ports": {
        "rx_data": {"bits": list(range(12))}, "ref_clk": {"bits": [20]}}}}})

    def stat(**cells):
        name = "stat-" + "-".join(f"{k}{v}" for k, v in cells.items()) + ".json"
        return write(folder, name, {"design": {"num_cells_by_type": cells}})

    def pack(used):
        return write(folder, f"pack-{used}.json", {"utilization": {
            "DP16KD": {"used": used, "available": 208}}})

    # images: a header with the sync word and the LFE5U-85F IDCODE passes
    config = write(folder, "image.config", ".device LFE5U-85F\n")
    bit = os.path.join(folder, "image.bit")
    header = "b'\\xff\\x00Part\\x00\\xff\\xff\\xff\\xbd\\xb3\\xe2\\x00\\x00\\x00'"
    good_pack = fake_ecppack(folder, "good_pack", f"open(image, 'wb').write({header} + bytes.fromhex('41113043'))")
    other_device = fake_ecppack(folder, "other_device", f"open(image, 'wb').write({header} + bytes.fromhex('21113043'))")
    silent_pack = fake_ecppack(folder, "silent_pack", "sys.exit(0)")
    failing_pack = fake_ecppack(folder, "failing_pack", "sys.exit('cannot pack')")
    garbage_pack = fake_ecppack(folder, "garbage_pack", "open(image, 'w').write('garbage')")

    # seed tables
    runs = os.path.join(folder, "seeds")
    seed_pass = [seed_folder(runs, f"pass{n}") for n in range(4)]
    seed_timing = seed_folder(runs, "timing", status=1, timing="FAIL")
    seed_crossing = seed_folder(runs, "crossing", status=1, crossings="FAIL")
    seed_status = seed_folder(runs, "status", status=2)
    seed_empty = os.path.join(runs, "empty")
    os.makedirs(seed_empty, exist_ok=True)

    # a netlist without link phys, for the scripts that run inside nextpnr
    no_phy = write(folder, "no_phy.json", {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"}, "ports": {},
        "cells": {"flop": {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                           "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                           "connections": {"CLK": ["0"], "DI": [2], "Q": [2]}}},
        "netnames": {"q": {"bits": [2], "attributes": {}}}}}})
    nextpnr = ["--85k", "--package", "CABGA381", "--speed", "8", "--json", no_phy, "-q"]

    # nine reset lines through DCCAs, one more than the global lines that reach logic
    write(folder, "nine_lines.v", NINE_LINES)
    nine_lines = os.path.join(folder, "nine_lines.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog -lib +/ecp5/cells_bb.v; read_verilog "
                    + os.path.join(folder, "nine_lines.v") + "; synth_ecp5 -top nine_lines -json " + nine_lines],
                   check=True)

    # SPI routes of a placed and routed image, flops beside the pins or one far off
    write(folder, "spi_pins.v", SPI_PINS)
    spi_pins = os.path.join(folder, "spi_pins.json")
    subprocess.run(["yosys", "-q", "-p", "read_verilog " + os.path.join(folder, "spi_pins.v")
                    + "; synth_ecp5 -top spi_pins -json " + spi_pins], check=True, capture_output=True)
    spi_nextpnr = ["--85k", "--package", "CABGA381", "--speed", "8", "--json", spi_pins, "-q",
                   "--lpf", write(folder, "spi_pins.lpf", SPI_LPF), "--post-route", os.path.join(HERE, "postroute.py")]
    near_routes = write(folder, "spi-near.txt", run("nextpnr-ecp5", *spi_nextpnr)[1])
    far_routes = write(folder, "spi-far.txt", run("nextpnr-ecp5", *spi_nextpnr, "--pre-place",
                                                  write(folder, "far_mosi.py", FAR_MOSI))[1])
    cross_good = write(folder, "cross-good.log", CROSS_GOOD)
    spi_good = write(folder, "spi-good.txt", SPI_GOOD)

    cases = [
        ("utilization within limits", 0, "utilization.py",
         [stat(LUT4=1000, DP16KD=200, MULT18X18D=150), netlist]),
        ("too many block rams", 1, "utilization.py", [stat(LUT4=1000, DP16KD=209), netlist]),
        ("too many multipliers", 1, "utilization.py", [stat(MULT18X18D=157), netlist]),
        ("carry cells push luts over", 1, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000), netlist]),
        ("luts over, listed as a known miss", 0, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000), netlist, "--known-miss", "LUT4"]),
        ("luts within, still listed as a known miss", 1, "utilization.py",
         [stat(LUT4=1000), netlist, "--known-miss", "LUT4"]),
        ("known miss does not cover another resource", 1, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000, DP16KD=209), netlist, "--known-miss", "LUT4"]),
        ("pack fits", 0, "pack_use.py", [pack(208)]),
        ("pack over, listed as a known miss", 0, "pack_use.py", [pack(209), "--known-miss", "DP16KD"]),
        ("pack within, still listed as a known miss", 1, "pack_use.py",
         [pack(208), "--known-miss", "DP16KD"]),
        ("pack over", 1, "pack_use.py", [pack(209)]),
        ("pack without utilization", 1, "pack_use.py", [write(folder, "empty.json", {})]),
        ("every clock met", 0, "timing.py",
         ["missing.json", write(folder, "good.log", GOOD_LOG), "--expect", "core_clk"]),
        ("core clock missed", 1, "timing.py", ["missing.json", write(folder, "miss.log", MISS_LOG)]),
        ("hold violation", 1, "timing.py", ["missing.json", write(folder, "hold.log", HOLD_LOG)]),
        ("expected clock absent", 1, "timing.py",
         ["missing.json", write(folder, "good2.log", GOOD_LOG), "--expect", "rx_sclk"]),
        ("empty log", 1, "timing.py", ["missing.json", write(folder, "empty.log", "")]),
        ("crossings within bounds", 0, "crossings.py", [cross_good, spi_good]),
        ("STOP route over 1.4 ns", 1, "crossings.py", [write(folder, "cross-stop.log", CROSS_SLOW_STOP), spi_good]),
        ("FIFO pointer over a period", 1, "crossings.py",
         [write(folder, "cross-fifo.log", CROSS_SLOW_FIFO), spi_good]),
        ("STOP paths absent", 1, "crossings.py", [write(folder, "cross-nostop.log", CROSS_NO_STOP), spi_good]),
        ("crossing not in the table", 1, "crossings.py",
         [write(folder, "cross-unknown.log", CROSS_UNKNOWN), spi_good]),
        ("unparsed delay line", 1, "crossings.py", [write(folder, "cross-garbled.log", CROSS_GARBLED), spi_good]),
        ("routing not finished", 1, "crossings.py",
         [write(folder, "cross-unrouted.log", CROSS_GOOD.replace(ROUTED, "")), spi_good]),
        ("SCK route 5.5 ns over the MOSI route", 1, "crossings.py",
         [cross_good, write(folder, "spi-sck.txt", SPI_SCK_LATE)], "OVER"),
        ("MOSI route 3.6 ns over the SCK route", 1, "crossings.py",
         [cross_good, write(folder, "spi-mosi.txt", SPI_MOSI_LATE)], "spi_sck-spi_mosi"),
        ("spi_cs_n route 3.6 ns over the SCK route", 1, "crossings.py",
         [cross_good, write(folder, "spi-cs.txt", SPI_CS_LATE)], "spi_sck-spi_cs_n"),
        ("MISO route over 3.5 ns", 1, "crossings.py",
         [cross_good, write(folder, "spi-miso.txt", SPI_MISO_SLOW)], "FAIL: spi_miso"),
        ("MISO route absent", 1, "crossings.py",
         [cross_good, write(folder, "spi-nomiso.txt", SPI_NO_MISO)], "no route for spi_miso"),
        ("MOSI pin not wired to one flop", 1, "crossings.py",
         [cross_good, write(folder, "spi-notfound.txt", SPI_NOT_FOUND)], "spi_mosi route not found"),
        ("SPI routes file missing", 1, "crossings.py", [cross_good, os.path.join(folder, "absent.txt")]),
        ("SPI flops placed freely, routed", 0, "crossings.py", [cross_good, near_routes]),
        ("MOSI flop at the far corner, routed", 1, "crossings.py", [cross_good, far_routes], "spi_sck-spi_mosi"),
        ("image packed", 0, "bitstream.py", [config, bit, "--ecppack", good_pack]),
        ("ecppack wrote no image", 1, "bitstream.py", [config, bit, "--ecppack", silent_pack]),
        ("ecppack failed", 1, "bitstream.py", [config, bit, "--ecppack", failing_pack]),
        ("image without a sync word", 1, "bitstream.py", [config, bit, "--ecppack", garbage_pack]),
        ("image for another device", 1, "bitstream.py", [config, bit, "--ecppack", other_device]),
        ("ecppack missing", 1, "bitstream.py", [config, bit, "--ecppack", os.path.join(folder, "absent")]),
        ("configuration missing", 1, "bitstream.py", [os.path.join(folder, "absent.config"), bit]),
        ("committed seed and one other pass", 0, "seeds.py",
         ["--committed", "1", f"1={seed_pass[0]}", f"2={seed_timing}", f"3={seed_pass[1]}", f"4={seed_empty}"]),
        ("only the committed seed passes", 1, "seeds.py",
         ["--committed", "1", f"1={seed_pass[0]}", f"2={seed_timing}", f"3={seed_crossing}", f"4={seed_status}"]),
        ("committed seed misses timing", 1, "seeds.py",
         ["--committed", "1", f"1={seed_timing}", f"2={seed_pass[1]}", f"3={seed_pass[2]}", f"4={seed_pass[3]}"]),
        ("committed seed left no files", 1, "seeds.py",
         ["--committed", "1", f"1={seed_empty}", f"2={seed_pass[1]}"]),
        ("committed seed not run", 1, "seeds.py", ["--committed", "5", f"1={seed_pass[0]}", f"2={seed_pass[1]}"]),
        ("STOP flops absent", 1, "nextpnr-ecp5",
         nextpnr + ["--pre-place", os.path.join(HERE, "preplace.py"), "--no-route"], "STOP nets []"),
        ("STOP nets absent", 1, "nextpnr-ecp5",
         nextpnr + ["--pre-route", os.path.join(HERE, "preroute.py")], "no ECLKSYNCB"),
        ("reset line left off the globals", 1, "nextpnr-ecp5",
         ["--85k", "--package", "CABGA381", "--speed", "8", "--json", nine_lines, "-q",
          "--lpf-allow-unconstrained", "--post-route", os.path.join(HERE, "postroute.py")],
         "is not routed on a global line"),
        ("nothing placed", 1, "placement.py",
         [write(folder, "routed.json", {"modules": {"top": {"cells": {}}}}),
          os.path.join(folder, "placement.png")]),
    ]

    failed = 0
    for name, expected, script, args, *message in cases:
        status, output = run(script, *args)
        verdict = (status == 0) == (expected == 0) and all(text in output for text in message)
        print(f"{'ok  ' if verdict else 'FAIL'} {script:<16} {name} (exit {status})")
        failed += not verdict
    print(f"flow checks: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
