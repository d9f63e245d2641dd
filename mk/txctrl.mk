TXCTRL_BUILD := $(BUILD)/txctrl
TX_RTL := $(sort $(wildcard rtl/tx/*.sv))
CTRL_RTL := rtl/common/sync_bit.sv rtl/common/handshake_sync.sv $(sort $(wildcard rtl/ctrl/*.sv))
TXCTRL_DEV := tb/txctrl_dev
TXCTRL_TIMEOUT ?= 900

# benches are built in a folder named by the hash of their sources
txctrl_hash = $(shell cat $(1) mk/txctrl.mk | sha256sum | cut -c1-16)
TX_TB_DIR := $(TXCTRL_BUILD)/tx_tb_$(call txctrl_hash,$(TXCTRL_DEV)/tb_tx_core.sv $(TX_RTL))
CTRL_TB_DIR := $(TXCTRL_BUILD)/ctrl_tb_$(call txctrl_hash,$(TXCTRL_DEV)/tb_ctrl_top.sv $(CTRL_RTL))

.PHONY: txctrl-lint txctrl-model-test txctrl-tx-tb txctrl-ctrl-tb txctrl-tb txctrl-pnr

txctrl-lint:
	verilator --lint-only -Wall --top-module tx_core $(TX_RTL)
	verilator --lint-only -Wall --top-module ctrl_top $(CTRL_RTL)
	TMPDIR=/tmp yosys -q -p "read_slang $(TX_RTL) --top tx_core"
	TMPDIR=/tmp yosys -q -p "read_slang $(CTRL_RTL) --top ctrl_top"

txctrl-model-test:
	cd $(TXCTRL_DEV) && timeout $(TXCTRL_TIMEOUT) $(PYTHON) -m pytest -q -p no:cacheprovider \
		-c /dev/null --rootdir . test_link_out.py

$(TX_TB_DIR)/tb_tx_core:
	@mkdir -p $(TX_TB_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_tx_core \
		-Mdir $(TX_TB_DIR) $(TXCTRL_DEV)/tb_tx_core.sv $(TX_RTL) -o tb_tx_core

txctrl-tx-tb: $(TX_TB_DIR)/tb_tx_core
	cd $(TXCTRL_DEV) && timeout $(TXCTRL_TIMEOUT) $(PYTHON) run_tx.py \
		$(abspath $(TX_TB_DIR))/tb_tx_core $(abspath $(TXCTRL_BUILD))/tx

# the second run plants a wrong expected value and must fail
$(CTRL_TB_DIR)/tb_ctrl_top:
	@mkdir -p $(CTRL_TB_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_ctrl_top \
		-Mdir $(CTRL_TB_DIR) $(TXCTRL_DEV)/tb_ctrl_top.sv $(CTRL_RTL) -o tb_ctrl_top

txctrl-ctrl-tb: $(CTRL_TB_DIR)/tb_ctrl_top
	timeout $(TXCTRL_TIMEOUT) $(CTRL_TB_DIR)/tb_ctrl_top
	! timeout $(TXCTRL_TIMEOUT) $(CTRL_TB_DIR)/tb_ctrl_top +plant=1 > $(TXCTRL_BUILD)/ctrl_plant.log

txctrl-tb: txctrl-model-test txctrl-tx-tb txctrl-ctrl-tb

# out-of-context timing of each block alone, run outside CI. the transmitter
# goes on three seeds side by side and must meet 200 MHz on two of them with
# no hold violation on any; its utilisation is printed from seed 1
TXCTRL_PNR := $(TXCTRL_BUILD)/pnr
TXCTRL_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context

txctrl-pnr:
	mkdir -p $(TXCTRL_PNR)
	rm -f $(TXCTRL_PNR)/*.log $(TXCTRL_PNR)/*.json
	$(PYTHON) $(TXCTRL_DEV)/seed_timing.py --selftest
	TMPDIR=/tmp yosys -q -l $(TXCTRL_PNR)/tx_synth.log \
		-p "read_slang $(TX_RTL) --top tx_core; synth_ecp5 -top tx_core -json $(TXCTRL_PNR)/tx_core.json"
	TMPDIR=/tmp yosys -q -l $(TXCTRL_PNR)/ctrl_synth.log \
		-p "read_slang $(CTRL_RTL) --top ctrl_top; synth_ecp5 -top ctrl_top -json $(TXCTRL_PNR)/ctrl_top.json"
	for seed in 1 2 3; do \
		$(TXCTRL_NEXTPNR) --seed $$seed --freq 200 --json $(TXCTRL_PNR)/tx_core.json \
			-l $(TXCTRL_PNR)/tx_core_pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(TXCTRL_NEXTPNR) --seed 1 --freq 67 --json $(TXCTRL_PNR)/ctrl_top.json \
		-l $(TXCTRL_PNR)/ctrl_top_pnr.log > /dev/null 2>&1 || true
	grep -h -E "TRELLIS_(COMB|FF|RAMW):" $(TXCTRL_PNR)/tx_core_pnr_1.log
	status=0; \
	$(PYTHON) $(TXCTRL_DEV)/seed_timing.py --target 200 --need 2 $(TXCTRL_PNR)/tx_core_pnr_1.log \
		$(TXCTRL_PNR)/tx_core_pnr_2.log $(TXCTRL_PNR)/tx_core_pnr_3.log || status=1; \
	$(PYTHON) $(TXCTRL_DEV)/seed_timing.py --target 67 --need 1 $(TXCTRL_PNR)/ctrl_top_pnr.log || status=1; \
	exit $$status

lint: txctrl-lint
CHECK_TARGETS += txctrl-tb
