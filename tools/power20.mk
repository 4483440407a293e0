# Gated SRAM clocks of the base-layer respin: each macro's clock rises at its accesses, and at every edge in shift.
# Included by the top Makefile, or run alone from the project root: make -f tools/power20.mk power-sram-clocks
# It runs on release 2.0's kept sources.

POWER20_DIR ?= build/power20
POWER20_DESIGN ?= releases/2.0/design.json
POWER20_RTL ?= releases/2.0/rtl
POWER20_STREAMS ?= workload mixed
POWER20_SEED ?= 1
POWER20_THREADS ?= 4
POWER20_PERIOD_NS ?= 0.941
POWER20_PYTHON ?= python3
POWER20_BIND := sim/power/ipred_sram_activity.sv sim/power/ipred_sram_activity_bind.sv

# Both wrappers alone, with a stretch of shift
POWER20_WRAPPERS ?= $(POWER20_RTL)/ipred_sram_64x160.sv $(POWER20_RTL)/ipred_sram_256x160.sv
power20_gate_files = --top ipred_sram_gate_tb --timescale 1ns/1ps $(POWER20_RTL)/ipred_clock_gate.sv $(1) \
  sim/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard sim/macros/*.sv)) sim/power/ipred_sram_gate_tb.sv $(POWER20_BIND)

.PHONY: power-sram-clocks power-sram-clocks-selftest

# $(1): output folder, $(2): wrapper sources. Runs the wrapper bench, then each stream of the design's bench.
define power20_clock_runs
	@mkdir -p $(1)
	printf '%s\n' $(call power20_gate_files,$(2)) > $(1)/gate.f
	poppy sim -f $(1)/gate.f --seed $(POWER20_SEED) --threads $(POWER20_THREADS) --cache $(1)/cache_gate \
	  > $(1)/clocks_gate.log 2>&1 && python3 scripts/check_bench_log.py $(1)/clocks_gate.log \
	  || { echo "FAIL wrapper bench ($(1)/clocks_gate.log)"; exit 1; }
endef

power-sram-clocks:
	$(call power20_clock_runs,$(POWER20_DIR),$(POWER20_WRAPPERS))
	python3 tools/sim_args.py files --design $(POWER20_DESIGN) > $(POWER20_DIR)/clocks.f
	printf '%s\n' $(POWER20_BIND) >> $(POWER20_DIR)/clocks.f
	@for stream in $(POWER20_STREAMS); do \
	  poppy sim -f $(POWER20_DIR)/clocks.f --seed $(POWER20_SEED) --threads $(POWER20_THREADS) --cache $(POWER20_DIR)/cache \
	    +test=$$stream +period_ns=$(POWER20_PERIOD_NS) > $(POWER20_DIR)/clocks_$$stream.log 2>&1 \
	    && python3 scripts/check_bench_log.py $(POWER20_DIR)/clocks_$$stream.log \
	    || { echo "FAIL test=$$stream ($(POWER20_DIR)/clocks_$$stream.log)"; exit 1; }; \
	done
	$(POWER20_PYTHON) scripts/sram_clock_gates.py $(foreach stream,$(POWER20_STREAMS),$(stream)=$(POWER20_DIR)/clocks_$(stream).log:8) \
	  wrappers=$(POWER20_DIR)/clocks_gate.log:3

# The bad input is the wrappers with each macro gate held open, as the ungated clock of release 1.1
POWER20_SELFTEST_DIR ?= $(POWER20_DIR)/selftest

power-sram-clocks-selftest:
	@mkdir -p $(sort $(addprefix $(POWER20_SELFTEST_DIR)/,$(dir $(POWER20_WRAPPERS))))
	@for wrapper in $(POWER20_WRAPPERS); do \
	  sed -E 's/^(    \.enable  )\(chip_enable\),$$/\1(1'"'"'b1),/' $$wrapper > $(POWER20_SELFTEST_DIR)/$$wrapper; \
	  if cmp -s $$wrapper $(POWER20_SELFTEST_DIR)/$$wrapper; then \
	    echo "selftest sram_clock_gates: FAIL, no macro gate found in $$wrapper"; exit 1; \
	  fi; \
	done
	$(call power20_clock_runs,$(POWER20_SELFTEST_DIR),$(addprefix $(POWER20_SELFTEST_DIR)/,$(POWER20_WRAPPERS)))
	@if $(POWER20_PYTHON) scripts/sram_clock_gates.py wrappers=$(POWER20_SELFTEST_DIR)/clocks_gate.log:3 \
	    > $(POWER20_SELFTEST_DIR)/result.log 2>&1; then \
	  echo "selftest sram_clock_gates: FAIL, the bad input passed"; exit 1; \
	elif grep -q 'rises without an access' $(POWER20_SELFTEST_DIR)/result.log \
	    && grep -q '^sram_clock_gates: FAIL' $(POWER20_SELFTEST_DIR)/result.log; then \
	  echo "selftest sram_clock_gates: failed as expected ($$(grep '^sram_clock_gates: FAIL' $(POWER20_SELFTEST_DIR)/result.log))"; \
	else \
	  echo "selftest sram_clock_gates: FAIL, the bad input did not fail on an idle rise, see $(POWER20_SELFTEST_DIR)/result.log"; exit 1; \
	fi
