IDFT_OUT := $(BUILD)/idft
IDFT_RTL := rtl/idft/idft_pkg.sv rtl/idft/idft_radix4.sv rtl/idft/idft_radix3.sv rtl/idft/idft_radix5.sv \
            rtl/idft/idft_pass.sv rtl/idft/idft_engine.sv
IDFT_PASS_RTL := $(filter-out rtl/idft/idft_engine.sv,$(IDFT_RTL))
IDFT_INPUTS := $(IDFT_RTL) rtl/idft/idft_tables.svh mk/idft.mk
IDFT_HASH := $(shell cat $(IDFT_INPUTS) | sha256sum | cut -c1-16)
IDFT_BENCH_HASH := $(shell cat $(IDFT_INPUTS) model/idft.py tb/idft_dev/idft_dev_tb.sv tb/idft_dev/gen_cases.py | sha256sum | cut -c1-16)
IDFT_SEEDS ?= 1 2 3
IDFT_FREQ ?= 120
# first close to last beat of the worst legal mix, 1,152 + 48 on both streams
IDFT_WORST_CYCLES ?= 4082
# symbol period of a forwarded clock 1.7 % fast, for the sustained mixes
IDFT_FAST_PERIOD ?= 4247
# well below what the engine sustains, so the backlog check must fail
IDFT_SHORT_PERIOD ?= 4000
# the pass datapath of one engine, radix units included
IDFT_PASS_COMB ?= 5500
IDFT_PASS_FF ?= 4500
# registers that must survive synthesis, each reaching one block RAM at most:
# the write port, read address and read select of every work bank, and the
# group selects of each bank column
IDFT_BANK_COPIES := g_bank\[[0-3]\]\.(we|waddr|wdata|fetch|wk_addr_copy)_TRELLIS_FF:448
IDFT_PICK_COPIES := ^(wk_pick|read_group)_TRELLIS_FF:8

.PHONY: idft-tables idft-model-test idft-lint idft-ports idft-dev-sim idft-synth idft-pnr idft-budget
lint: idft-lint idft-ports
model-test: idft-model-test idft-tables
sim: idft-dev-sim

# the committed tables must be what the generator writes today
idft-tables:
	mkdir -p $(IDFT_OUT)
	$(PYTHON) tools/gen_idft_tables.py --out $(IDFT_OUT)/idft_tables.svh
	sed 1d rtl/idft/idft_tables.svh > $(IDFT_OUT)/committed.body
	sed 1d $(IDFT_OUT)/idft_tables.svh > $(IDFT_OUT)/generated.body
	diff -q $(IDFT_OUT)/committed.body $(IDFT_OUT)/generated.body

idft-model-test:
	$(PYTHON) tb/idft_dev/check_model.py
	$(PYTHON) tools/gen_idft_tables.py --check

idft-lint:
	verilator --lint-only -Wall -Irtl/idft $(IDFT_RTL) --top-module idft_engine

# no path from an engine input to an engine output without a register, so the
# front end and the engine can be placed apart; the second run must fail
IDFT_PORTS_YOSYS := prep -flatten; techmap; opt -fast
$(IDFT_OUT)/ports-$(IDFT_HASH).pass: $(IDFT_INPUTS) tb/idft_dev/check_ports.py tests/cases/ports/ready_through.sv
	mkdir -p $(IDFT_OUT)
	TMPDIR=/tmp yosys -q -p "read_slang -I rtl/idft $(IDFT_RTL) --top idft_engine; $(IDFT_PORTS_YOSYS); \
	  write_json $(IDFT_OUT)/ports.json"
	$(PYTHON) tb/idft_dev/check_ports.py $(IDFT_OUT)/ports.json --top idft_engine --ignore-input clk
	TMPDIR=/tmp yosys -q -p "read_slang tests/cases/ports/ready_through.sv --top ready_through; $(IDFT_PORTS_YOSYS); \
	  write_json $(IDFT_OUT)/ports-planted.json"
	! $(PYTHON) tb/idft_dev/check_ports.py $(IDFT_OUT)/ports-planted.json --top ready_through --ignore-input clk
	touch $@

idft-ports: $(IDFT_OUT)/ports-$(IDFT_HASH).pass

$(IDFT_OUT)/dev-$(IDFT_BENCH_HASH).pass: $(IDFT_INPUTS) tb/idft_dev/idft_dev_tb.sv tb/idft_dev/gen_cases.py model/idft.py
	mkdir -p $(IDFT_OUT)
	verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style -Irtl/idft $(IDFT_RTL) \
	  tb/idft_dev/idft_dev_tb.sv --top-module idft_dev_tb -Mdir $(IDFT_OUT)/obj_dev -o idft_dev
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario all --seed 1 --out $(IDFT_OUT)/all
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario worst --symbols 4 --seed 2 --out $(IDFT_OUT)/worst
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario random --symbols 12 --seed 3 --out $(IDFT_OUT)/random
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario many --symbols 3 --seed 4 --out $(IDFT_OUT)/many
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario held --symbols 8 --seed 5 --out $(IDFT_OUT)/held
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario late --symbols 8 --seed 6 --out $(IDFT_OUT)/late
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario worstlink --symbols 3 --seed 7 --out $(IDFT_OUT)/worstlink
	for case in all worst random many held late worstlink; do \
	  $(IDFT_OUT)/obj_dev/idft_dev +dir=$(IDFT_OUT)/$$case > $(IDFT_OUT)/$$case.log 2>&1 || { tail $(IDFT_OUT)/$$case.log; exit 1; }; \
	  grep -q "^PASS" $(IDFT_OUT)/$$case.log || exit 1; \
	  grep "^done" $(IDFT_OUT)/$$case.log; \
	  grep -q " 0 opens held back" $(IDFT_OUT)/$$case.log || { echo "$$case: input buffer held an open"; exit 1; }; \
	done
	awk '/longest symbol/ { for (i = 1; i < NF; i++) if ($$i == "symbol") n = $$(i + 1) } \
	  END { if (n == "" || n + 0 > $(IDFT_WORST_CYCLES)) { print "worst mix: " n " cycles, limit $(IDFT_WORST_CYCLES)"; exit 1 } }' $(IDFT_OUT)/worst.log
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario orders --symbols 16 --seed 8 --out $(IDFT_OUT)/orders
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario orders --symbols 16 --seed 8 --period $(IDFT_FAST_PERIOD) \
	  --out $(IDFT_OUT)/orders-fast
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario orders864 --symbols 16 --seed 9 --period $(IDFT_FAST_PERIOD) \
	  --out $(IDFT_OUT)/orders864-fast
	$(PYTHON) tb/idft_dev/gen_cases.py --scenario orders864 --symbols 16 --seed 9 --period $(IDFT_SHORT_PERIOD) \
	  --out $(IDFT_OUT)/orders864-short
	for case in orders orders-fast orders864-fast; do \
	  $(IDFT_OUT)/obj_dev/idft_dev +dir=$(IDFT_OUT)/$$case +growth_limit=2 > $(IDFT_OUT)/$$case.log 2>&1 \
	    || { grep -E "^(backlog|ERROR)" $(IDFT_OUT)/$$case.log | head; exit 1; }; \
	  grep "^backlog" $(IDFT_OUT)/$$case.log; \
	done
	if $(IDFT_OUT)/obj_dev/idft_dev +dir=$(IDFT_OUT)/orders864-short +growth_limit=2 \
	    > $(IDFT_OUT)/orders864-short.log 2>&1 || ! grep -q "^backlog" $(IDFT_OUT)/orders864-short.log; then \
	  echo "idft-dev-sim: FAIL, a backlog at $(IDFT_SHORT_PERIOD) cycles a symbol was not caught"; exit 1; \
	else echo "idft-dev-sim: growing backlog at $(IDFT_SHORT_PERIOD) cycles a symbol caught"; fi
	touch $@

idft-dev-sim: $(IDFT_OUT)/dev-$(IDFT_BENCH_HASH).pass

# same commands as flow/synth.sh, so block RAM and distributed RAM are inferred
# as in the whole image. the pass is also synthesized alone for its budget
$(IDFT_OUT)/idft-$(IDFT_HASH).json: $(IDFT_INPUTS)
	mkdir -p $(IDFT_OUT)
	TMPDIR=/tmp yosys -q -l $(IDFT_OUT)/synth.log -p "read_slang -I rtl/idft $(IDFT_RTL) --top idft_engine; \
	  synth_ecp5 -top idft_engine -json $@.tmp; \
	  tee -o $(IDFT_OUT)/synth-stat.txt stat"
	mv $@.tmp $@

$(IDFT_OUT)/pass-$(IDFT_HASH).json: $(IDFT_INPUTS)
	mkdir -p $(IDFT_OUT)
	TMPDIR=/tmp yosys -q -l $(IDFT_OUT)/pass-synth.log -p "read_slang -I rtl/idft $(IDFT_PASS_RTL) --top idft_pass; \
	  synth_ecp5 -top idft_pass -json $@.tmp; \
	  tee -o $(IDFT_OUT)/pass-stat.txt stat"
	mv $@.tmp $@

# the engine netlist must also feed every multiplier pin from a register of
# its own and take every product bit into registers
idft-synth: $(IDFT_OUT)/idft-$(IDFT_HASH).json $(IDFT_OUT)/pass-$(IDFT_HASH).json
	for unit in synth pass; do \
	  echo "$$unit:"; \
	  grep -E " (LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4)$$" $(IDFT_OUT)/$$unit-stat.txt || exit 1; \
	done
	$(PYTHON) tb/idft_dev/check_netlist.py $(IDFT_OUT)/idft-$(IDFT_HASH).json --top idft_engine \
	  --copies '$(IDFT_BANK_COPIES)' --copies '$(IDFT_PICK_COPIES)'

# one nextpnr per seed and netlist, three at a time. the engine must meet the
# clock on two seeds and the pass on one, and no run may list a hold violation
IDFT_PNR_JOBS := $(foreach seed,$(IDFT_SEEDS),idft:$(seed)) pass:1 pass:2
IDFT_ENGINE_LOGS := $(shell echo $(foreach seed,$(IDFT_SEEDS),$(IDFT_OUT)/pnr/idft$(seed).log) | tr ' ' ,)
IDFT_PASS_LOGS := $(IDFT_OUT)/pnr/pass1.log,$(IDFT_OUT)/pnr/pass2.log

$(IDFT_OUT)/pnr-$(IDFT_HASH).done: $(IDFT_OUT)/idft-$(IDFT_HASH).json $(IDFT_OUT)/pass-$(IDFT_HASH).json \
  tb/idft_dev/check_pnr.py
	mkdir -p $(IDFT_OUT)/pnr
	rm -f $(IDFT_OUT)/pnr/*.log
	echo $(IDFT_PNR_JOBS) | tr ' ' '\n' | xargs -P 3 -I{} sh -c \
	  'unit=$${1%%:*}; seed=$${1##*:}; \
	   nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json $(IDFT_OUT)/$$unit-$(IDFT_HASH).json \
	     --freq $(IDFT_FREQ) --seed $$seed --log $(IDFT_OUT)/pnr/$$unit$$seed.log > /dev/null 2>&1; true' sh {}
	$(PYTHON) tb/idft_dev/check_pnr.py --unit 'idft:2:$(IDFT_ENGINE_LOGS)' --unit 'pass:1:$(IDFT_PASS_LOGS)'
	touch $@

idft-pnr: $(IDFT_OUT)/pnr-$(IDFT_HASH).done

# the budget of the pass counts LUT4 + 2 CCU2C + 4 per TRELLIS_DPR16X4 from synthesis
idft-budget: $(IDFT_OUT)/pass-$(IDFT_HASH).json
	awk '$$2 == "LUT4" { l = $$1 } $$2 == "CCU2C" { c = $$1 } $$2 == "TRELLIS_DPR16X4" { d = $$1 } \
	  $$2 == "TRELLIS_FF" { f = $$1 } \
	  END { if (l == "" || f == "") { print "idft-budget: no cell counts"; exit 1 } \
	        comb = l + 2 * c + 4 * d; print "idft_pass: comb " comb " (limit $(IDFT_PASS_COMB)), FF " f " (limit $(IDFT_PASS_FF))"; \
	        if (comb > $(IDFT_PASS_COMB) || f > $(IDFT_PASS_FF)) { print "idft-budget: FAIL"; exit 1 } }' \
	  $(IDFT_OUT)/pass-stat.txt
