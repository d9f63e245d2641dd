PINS_BUILD := $(BUILD)/pins
PINS_LPF := constraints/deprec.lpf
PINS_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
PINS_CASES := $(sort $(wildcard tests/cases/pins/*.lpf))
PINS_PYTHON := $(shell $(PYTHON) -c 'import sys; print(sys.executable)')

PHY_RTL := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/handshake_sync.sv rtl/common/async_fifo.sv \
  rtl/top/clock_reset.sv rtl/top/rx_phy.sv rtl/top/tx_phy.sv
ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.v))

# the real top is required as soon as flow/files.f names it, until then the
# port list comes from the phy test top, which has the same ports.
PINS_FILES_F := flow/files.f
PINS_TOP_LISTED := $(shell grep -s -c '^ *rtl/top/deprec_top.sv' $(PINS_FILES_F))
ifneq ($(filter-out 0,$(PINS_TOP_LISTED)),)
  PINS_TOP := deprec_top
  PINS_TOP_FILES := $(shell sed -e 's/\#.*//' $(PINS_FILES_F) | grep -v -e '^ *[-+]' -e '^ *$$')
else
  PINS_TOP := phy_top
  PINS_TOP_FILES := $(PHY_RTL) tb/phy/phy_top.sv
endif

pins_key = $(shell (echo '$(2)'; sha256sum $(1) 2>&1) | sha256sum | cut -c1-16)

.PHONY: check-pins sim-common sim-phy sim-ctrl pnr-pins

# pin rules, the committed LPF must pass and every bad case must fail as listed
CHECK_PINS_KEY := $(call pins_key,tools/check_pins.py $(PINS_LPF) $(PINS_CASES) $(PINS_TOP_FILES) $(PINS_IODB),$(PINS_TOP))

check-pins: $(PINS_BUILD)/check-pins-$(CHECK_PINS_KEY)

$(PINS_BUILD)/check-pins-$(CHECK_PINS_KEY):
	@mkdir -p $(@D) && rm -f $(@D)/check-pins-*
	$(PYTHON) tools/check_pins.py --lpf $(PINS_LPF) --iodb $(PINS_IODB) --top $(PINS_TOP) \
	  --save-ports $(@D)/ports.txt --cases tests/cases/pins $(PINS_TOP_FILES)
	@$(PYTHON) tools/check_pins.py --lpf $(@D)/absent.lpf --ports $(@D)/ports.txt; \
	  test $$? -eq 2 || { echo "check-pins: a missing LPF was not an error"; exit 1; }
	@env PATH=/nonexistent $(PINS_PYTHON) tools/check_pins.py --lpf $(PINS_LPF) --top $(PINS_TOP) \
	  $(PINS_TOP_FILES); \
	  test $$? -eq 2 || { echo "check-pins: a missing yosys was not an error"; exit 1; }
	touch $@

# common cells
FIFO_TB := tb/common/async_fifo_tb.sv rtl/common/async_fifo.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
SYNC_TB := tb/common/sync_cells_tb.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/handshake_sync.sv

sim-common:
	@mkdir -p $(PINS_BUILD)/common
	verilator --binary --timing -Wno-fatal -j 2 --top-module async_fifo_tb \
	  -Mdir $(PINS_BUILD)/common/fifo $(FIFO_TB) > $(PINS_BUILD)/common/fifo_build.log 2>&1 \
	  || { tail -20 $(PINS_BUILD)/common/fifo_build.log; exit 1; }
	for seed in 1 2 3; do \
	  $(PINS_BUILD)/common/fifo/Vasync_fifo_tb +verilator+seed+$$seed || exit 1; done
	verilator --binary --timing -Wno-fatal -j 2 --top-module sync_cells_tb \
	  -Mdir $(PINS_BUILD)/common/sync $(SYNC_TB) > $(PINS_BUILD)/common/sync_build.log 2>&1 \
	  || { tail -20 $(PINS_BUILD)/common/sync_build.log; exit 1; }
	$(PINS_BUILD)/common/sync/Vsync_cells_tb
	iverilog -g2012 -o $(PINS_BUILD)/common/fifo.vvp -s async_fifo_tb $(FIFO_TB)
	vvp -n $(PINS_BUILD)/common/fifo.vvp | tee $(PINS_BUILD)/common/fifo_icarus.log | tail -1
	grep -q '^async_fifo_tb: 1 passed, 0 failed' $(PINS_BUILD)/common/fifo_icarus.log
	iverilog -g2012 -o $(PINS_BUILD)/common/sync.vvp -s sync_cells_tb $(SYNC_TB)
	vvp -n $(PINS_BUILD)/common/sync.vvp | tee $(PINS_BUILD)/common/sync_icarus.log | tail -1
	grep -q '^sync_cells_tb: 1 passed, 0 failed' $(PINS_BUILD)/common/sync_icarus.log

# link phys on the primitive models
sim-phy:
	@mkdir -p $(PINS_BUILD)/phy
	verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --top-module phy_tb \
	  -Mdir $(PINS_BUILD)/phy/obj sim/ecp5/models.vlt $(ECP5_MODELS) $(PHY_RTL) tb/phy/phy_tb.sv \
	  > $(PINS_BUILD)/phy/build.log 2>&1 || { tail -20 $(PINS_BUILD)/phy/build.log; exit 1; }
	$(PINS_BUILD)/phy/obj/Vphy_tb
	$(PINS_BUILD)/phy/obj/Vphy_tb +ECLKSYNCB_LATE=rx_phy.eclk_sync_upper +expect_late=rx
	$(PINS_BUILD)/phy/obj/Vphy_tb +ECLKSYNCB_LATE=tx_phy.eclk_sync_upper +expect_late=tx

# SPI slave around a control reset, and the same bench on a slave whose cs_n
# synchronizer leaves reset at 1, which must fail
CTRL_TB := tb/ctrl/tb_spi_reset.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
  rtl/common/handshake_sync.sv rtl/ctrl/ctrl_regs.sv rtl/ctrl/ctrl_top.sv
CTRL_BUILD := $(PINS_BUILD)/ctrl

sim: sim-ctrl

sim-ctrl:
	@mkdir -p $(CTRL_BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_spi_reset -Mdir $(CTRL_BUILD)/obj \
	  $(CTRL_TB) rtl/ctrl/spi_slave.sv > $(CTRL_BUILD)/build.log 2>&1 \
	  || { tail -20 $(CTRL_BUILD)/build.log; exit 1; }
	$(CTRL_BUILD)/obj/Vtb_spi_reset
	@sed -e "s/cs_meta <= {cs_meta\[0\], spi_cs_n};/cs_meta <= rst_n ? {cs_meta[0], spi_cs_n} : 2'b11;/" \
	  rtl/ctrl/spi_slave.sv > $(CTRL_BUILD)/spi_slave_planted.sv
	@test $$(diff rtl/ctrl/spi_slave.sv $(CTRL_BUILD)/spi_slave_planted.sv | grep -c '^>') -eq 1 \
	  || { echo "FAIL: sim-ctrl plant site not found once"; exit 1; }
	@verilator --binary --timing -Wno-fatal -j 2 --top-module tb_spi_reset -Mdir $(CTRL_BUILD)/planted \
	  $(CTRL_TB) $(CTRL_BUILD)/spi_slave_planted.sv > $(CTRL_BUILD)/planted_build.log 2>&1 \
	  || { tail -20 $(CTRL_BUILD)/planted_build.log; exit 1; }
	@$(CTRL_BUILD)/planted/Vtb_spi_reset > $(CTRL_BUILD)/planted.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q '^FAIL cs_n low' $(CTRL_BUILD)/planted.log; then \
	  echo "ok   the bench rejects a cs_n synchronizer that leaves reset at 1"; \
	else tail -5 $(CTRL_BUILD)/planted.log; echo "FAIL: the planted cs_n reset went unseen"; exit 1; fi

# placement of the PLLs and both phys with the committed LPF
STOP_BOUND_NS := 1.4
PNR_PINS_DIR := $(PINS_BUILD)/pnr
PNR_PINS_KEY := $(call pins_key,$(PHY_RTL) tb/phy/phy_top.sv $(PINS_LPF) mk/pins.mk,$(shell yosys -V; nextpnr-ecp5 --version 2>&1))

pnr-pins: $(PNR_PINS_DIR)/done-$(PNR_PINS_KEY)

$(PNR_PINS_DIR)/done-$(PNR_PINS_KEY):
	@mkdir -p $(@D) && rm -f $(@D)/done-*
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  $(PHY_RTL) tb/phy/phy_top.sv --top phy_top; synth_ecp5 -top phy_top -json $(@D)/phy_top.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf $(PINS_LPF) --json $(@D)/phy_top.json \
	  --textcfg $(@D)/phy_top.config --report $(@D)/report.json --log $(@D)/nextpnr.log > /dev/null
	@grep -E 'Max frequency|Max delay posedge (\$$glbnet\$$)?(rx_clk|tx_eclk)' $(@D)/nextpnr.log | tail -10
	@awk '/Max delay posedge (\$$glbnet\$$)?(rx_clk\$$TRELLIS_IO_IN|tx_eclk|tx_eclk90) +-> <async>/ \
	  { name = $$5; sub(/^\$$glbnet\$$/, "", name); delay[name] = $$(NF-1) } \
	  END { for (c in delay) { n++; if (delay[c] + 0 >= $(STOP_BOUND_NS)) bad++ } \
	        if (n != 3 || bad) { print "pnr-pins:", n + 0, "STOP paths,", bad + 0, "at or over $(STOP_BOUND_NS) ns"; exit 1 } }' \
	  $(@D)/nextpnr.log
	touch $@
