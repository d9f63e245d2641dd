IDFT_OUT := $(BUILD)/idft
IDFT_RTL := rtl/idft/idft_pkg.sv rtl/idft/idft_radix4.sv rtl/idft/idft_radix3.sv rtl/idft/idft_radix5.sv \
            rtl/idft/idft_pass.sv rtl/idft/idft_engine.sv
IDFT_INPUTS := $(IDFT_RTL) rtl/idft/idft_tables.svh mk/idft.mk
IDFT_HASH := $(shell cat $(IDFT_INPUTS) | sha256sum | cut -c1-16)
IDFT_BENCH_HASH := $(shell cat $(IDFT_INPUTS) model/idft.py tb/idft_dev/idft_dev_tb.sv tb/idft_dev/gen_cases.py | sha256sum | cut -c1-16)
IDFT_SEEDS ?= 1 2 3
IDFT_FREQ ?= 120
# first close to last beat of the worst legal mix, 1,152 + 48 on both streams
IDFT_WORST_CYCLES ?= 4082

.PHONY: idft-tables idft-model-test idft-lint idft-dev-sim idft-synth idft-pnr
lint: idft-lint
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
	touch $@

idft-dev-sim: $(IDFT_OUT)/dev-$(IDFT_BENCH_HASH).pass

# twiddle tables are small and must stay in logic, every other memory is free to map
$(IDFT_OUT)/idft-$(IDFT_HASH).json: $(IDFT_INPUTS)
	mkdir -p $(IDFT_OUT)
	TMPDIR=/tmp yosys -q -l $(IDFT_OUT)/synth.log -p "read_slang -I rtl/idft $(IDFT_RTL) --top idft_engine; \
	  synth_ecp5 -top idft_engine -run :map_ram; \
	  setattr -set rom_style \"logic\" t:\$$mem_v2 r:WR_PORTS=0 %i; \
	  synth_ecp5 -top idft_engine -run map_ram: -json $@.tmp; \
	  tee -o $(IDFT_OUT)/synth-stat.txt stat"
	mv $@.tmp $@

idft-synth: $(IDFT_OUT)/idft-$(IDFT_HASH).json
	grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D|DPR16X4" $(IDFT_OUT)/synth-stat.txt

# one nextpnr per seed, two at a time
$(IDFT_OUT)/pnr-$(IDFT_HASH).done: $(IDFT_OUT)/idft-$(IDFT_HASH).json
	mkdir -p $(IDFT_OUT)/pnr
	echo $(IDFT_SEEDS) | tr ' ' '\n' | xargs -P 2 -I{} sh -c \
	  'nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json $< --freq $(IDFT_FREQ) \
	     --seed {} --report $(IDFT_OUT)/pnr/report{}.json --log $(IDFT_OUT)/pnr/seed{}.log > /dev/null 2>&1; true'
	for seed in $(IDFT_SEEDS); do \
	  grep "Max frequency for clock" $(IDFT_OUT)/pnr/seed$$seed.log | tail -1 | sed "s/^/seed $$seed: /" || { echo "seed $$seed: no report"; exit 1; }; \
	done
	for seed in $(IDFT_SEEDS); do grep "Max frequency for clock" $(IDFT_OUT)/pnr/seed$$seed.log | tail -1 | grep -q PASS && touch $@; done; \
	test -f $@ || { echo "no seed meets $(IDFT_FREQ) MHz"; exit 1; }

idft-pnr: $(IDFT_OUT)/pnr-$(IDFT_HASH).done
