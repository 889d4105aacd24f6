# Siljan-CAE build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
RTL := $(sort $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v))
BENCH_RUNS := workload attention convolution first_chunks stalls axi resets drain rfload writeback

.PHONY: all cases bench bench-skew xcheck ci signoff clean power-sources

all: tile top

# Testbench cases from the reference model
cases:
	python3 model/cae_cases.py

# Testbench on the RTL, every run
$(BUILD)/bench/Vcae_tb: tb/cae_tb.sv $(RTL) models/fakeram_256x128.v models/asap7_cells.v
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module cae_tb -Mdir $(BUILD)/bench \
		tb/cae_tb.sv $(RTL) models/fakeram_256x128.v models/asap7_cells.v > $(BUILD)/bench/build.log 2>&1 \
		|| { grep %Error $(BUILD)/bench/build.log | head; exit 1; }

bench: $(BUILD)/bench/Vcae_tb
	@failed=0; for run in $(BENCH_RUNS); do \
		$(BUILD)/bench/Vcae_tb +test=$$run +period_ns=0.941 > $(BUILD)/bench/$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$run.log | tail -1); \
		echo "bench $$run: $${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# RFLOAD across a core reset whose stages assert at different times, on the bench's reset flop
# model. A pattern fails when its log shows no delayed stage.
SKEW_east := +reset_skew=east_branch_reset:40,writeback_reset:40,rings_reset:40,drain_reset:40,result_reset:40
SKEW_west := +reset_skew=west_branch_reset:40,weight_input_reset:40,activation_input_reset:40,chunk_load_reset:40,input_memory_reset:40
SKEW_sequencer := +reset_skew=sequencer_reset:40,weight_fifo_reset:40
SKEW_root := +reset_skew=broadcast_reset:40
SKEW_seed1 := +reset_skew_seed=1 +reset_skew_max=60
SKEW_seed2 := +reset_skew_seed=2 +reset_skew_max=60
SKEW_seed3 := +reset_skew_seed=3 +reset_skew_max=60
SKEW_seed4 := +reset_skew_seed=4 +reset_skew_max=60
SKEW_PATTERNS := east west sequencer root seed1 seed2 seed3 seed4

bench-skew: $(BUILD)/bench/Vcae_tb
	@failed=0; $(foreach pattern,$(SKEW_PATTERNS), \
		log=$(BUILD)/bench/skew_$(pattern).log; \
		$(BUILD)/bench/Vcae_tb +test=reset_skew +period_ns=0.941 $(SKEW_$(pattern)) > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		grep -q '^reset skew: ' $$log || verdict="BENCH FAIL: no reset stage delayed"; \
		echo "bench-skew $(pattern): $${verdict:-no verdict}, $$(grep -c '^reset skew: ' $$log) stages delayed"; \
		[ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1));) \
	[ $$failed -eq 0 ]

# Four-state check of the control outputs after reset
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

ci:
	scripts/ci_steps.sh

-include flow/tile.mk
-include flow/top.mk
-include flow/handoff.mk

# Layout pictures for the runs records, reduced to a small palette
layout-png-%:
	@test -n "$(DATABASE)" || { echo "set DATABASE"; exit 1; }
	DATABASE=$(abspath $(DATABASE)) IMAGE=$(abspath $(BUILD))/$*.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init scripts/layout_png.tcl
	convert $(BUILD)/$*.png -colors 32 -strip runs/$*.png

# Own checks of what sign-off does not measure, on the final databases
checks-tile:
	scripts/scan_shift.sh cae_tile
	DESIGN=cae_tile openroad -no_init -exit scripts/vt_share.tcl
	openroad -no_init -exit scripts/regfile_slack.tcl

checks-top: $(BUILD)/bench/Vcae_tb
	scripts/scan_shift.sh cae_top
	DESIGN=cae_top openroad -no_init -exit scripts/vt_share.tcl
	sta -no_init -no_splash -exit scripts/flat_timing.tcl
	scripts/drain_table.sh

# Supply feed points of the top for sign-off (generated, committed)
power-sources: $(BUILD)/cae_top/2_2_pdn.odb
	DATABASE=$(abspath $<) OUTPUT=signoff/cae_top.sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Whole sign-off of both levels, tile first
signoff: tile top views
	signoff run signoff/cae_tile.toml
	$(MAKE) checks-tile
	signoff run signoff/cae_top.toml
	$(MAKE) checks-top xcheck
