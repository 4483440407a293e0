# Tool steps of the project's own sign-off checks: a stage's netlist and DEF from its laypnr database,
# cell models from gatesyn, and the scan shift simulation in Poppy. Included by signoff.mk.

LAYPNR ?= /usr/local/bin/laypnr
OWN_SCAN_SEED ?= 1
OWN_SIM_THREADS ?= 4

# Only laypnr reads its databases, so it writes the netlist and the DEF of any stage.
$(OWN_DIR)/%/ipred.v: $(OWN_RESULTS)/%.odb
	@mkdir -p $(dir $@)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(dir $@)write_netlist.tcl
	@$(LAYPNR) -no_init -exit $(dir $@)write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 \
	  || { tail -5 $(dir $@)write_netlist.log; rm -f $@; exit 1; }

$(OWN_RESULTS)/%.def: $(OWN_RESULTS)/%.odb
	@mkdir -p $(OWN_DIR)/$*
	@printf 'read_db %s\nwrite_def %s\n' $< $@ > $(OWN_DIR)/$*/write_def.tcl
	@$(LAYPNR) -no_init -exit $(OWN_DIR)/$*/write_def.tcl > $(OWN_DIR)/$*/write_def.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/$*/write_def.log; rm -f $@; exit 1; }

# Functional models of every cell, from the slow Liberty of each Vt (the clock gate's comes from sim/cells)
OWN_MODEL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
OWN_CELL_MODELS := $(OWN_DIR)/cells.v

$(OWN_CELL_MODELS):
	@mkdir -p $(dir $@)
	@gatesyn models $(addprefix --lib ,$(OWN_MODEL_LIBS)) -o $@ > $(OWN_DIR)/cells.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/cells.log; rm -f $@; exit 1; }

OWN_EXTRA_MODELS := $(wildcard sim/cells/*.sv) $(wildcard sim/macros/*.sv)

# Scan shift: trace the chains, write the bench, shift a pattern through every chain
# scan_bench.py $(1) netlist, $(2) chain table, $(3) folder
own_scan_run = $(PYTHON) scripts/scan_bench.py --netlist $(1) --chains $(2) --lef $(OWN_LEFS) \
    --models $(OWN_CELL_MODELS) --extra-models $(OWN_EXTRA_MODELS) --out $(3) > $(3).log 2>&1 \
  && poppy sim -f $(3)/files.f --top scan_tb --timescale 1ns/1ps -nospecify --seed $(OWN_SCAN_SEED) \
    --threads $(OWN_SIM_THREADS) --cache $(OWN_DIR)/poppy >> $(3).log 2>&1; \
  status=$$?; grep -E '^ *([0-9]+ |chain|scan|spare|testbench|  )' $(3).log; \
  grep -q '^scan_shift: PASS' $(3).log && exit $$status; \
  grep -q '^scan_shift: FAIL' $(3).log || echo 'scan_shift: FAIL (no result, see $(3).log)'; exit 1

.PHONY: own-scan own-scan-selftest

own-scan: $(OWN_NETLIST) $(OWN_CELL_MODELS)
	@$(call own_scan_run,$(OWN_NETLIST),$(OWN_RESULTS)/ipred_scan_chains.tsv,$(OWN_LOGS)/scan)

# A bad case must fail with the given line in its log
# $(1) case, $(2) netlist, $(3) chain table, $(4) expected line
own_scan_expect_failure = \
  if ( $(call own_scan_run,$(2),$(3),$(OWN_SELFTEST)/$(1)) ) > $(OWN_SELFTEST)/$(1)_result.log 2>&1; then \
    echo "selftest $(1): FAIL, the bad input passed"; status=1; \
  elif grep -q '^scan_shift: FAIL' $(OWN_SELFTEST)/$(1).log && grep -q '$(4)' $(OWN_SELFTEST)/$(1).log; then \
    echo "selftest $(1): failed as expected ($$(grep -m 1 '$(4)' $(OWN_SELFTEST)/$(1).log | sed 's/^ *//'))"; \
  else \
    echo "selftest $(1): FAIL, the bad input did not fail as expected, see $(OWN_SELFTEST)/$(1).log"; status=1; \
  fi

# A flop without a clock breaks the shift, and a flop that is neither chained nor a tied-off spare fails
# before the bench is written.
OWN_SCAN_CASE_CHAINS := $(OWN_CASES)/scan_bad_chains.tsv

own-scan-selftest: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_SELFTEST)
	@status=0; \
	$(call own_scan_expect_failure,scan,$(OWN_CASES)/scan_bad.v,$(OWN_SCAN_CASE_CHAINS),^scan_shift: FAIL); \
	$(call own_scan_expect_failure,scan_off_chain,$(OWN_CASES)/scan_off_chain.v,$(OWN_SCAN_CASE_CHAINS),scan flops outside the chains: u_stores); \
	exit $$status

# Four-state X check: control outputs known from the end of the specified resets
OWN_XCHECK_SEED ?= 1
OWN_XCHECK_TIMEOUT ?= 900
OWN_XCHECK_BAD := $(OWN_CASES)/xcheck_reset_short.args
OWN_XCHECK_PLUSARGS ?=
own_xcheck_plusargs = $(if $(OWN_XCHECK_PLUSARGS),--plusargs-file $(OWN_XCHECK_PLUSARGS))

# xcheck.py $(1) folder, $(2) further options
own_xcheck_run = $(PYTHON) tools/xcheck.py --out $(1) --seed $(OWN_XCHECK_SEED) --threads $(OWN_SIM_THREADS) \
  --cache $(OWN_DIR)/poppy --timeout $(OWN_XCHECK_TIMEOUT) $(2) > $(1).log 2>&1; \
  status=$$?; cat $(1).log; grep -q '^xcheck: PASS' $(1).log && exit $$status; \
  grep -q '^xcheck: FAIL' $(1).log || echo 'xcheck: FAIL (no result, see $(1).log)'; exit 1

.PHONY: own-xcheck own-xcheck-rtl own-xcheck-selftest

own-xcheck: $(OWN_NETLIST) $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_LOGS)
	@$(call own_xcheck_run,$(OWN_LOGS)/xcheck,--netlist $(OWN_NETLIST) --cells $(OWN_CELL_MODELS) --lef $(OWN_LEFS) \
	  --design $(OWN_DESIGN) $(own_xcheck_plusargs))

own-xcheck-rtl:
	@mkdir -p $(OWN_DIR)/rtl
	@$(call own_xcheck_run,$(OWN_DIR)/rtl/xcheck,$(own_xcheck_plusargs))

own-xcheck-selftest:
	@mkdir -p $(OWN_SELFTEST)
	@if ( $(call own_xcheck_run,$(OWN_SELFTEST)/xcheck,--plusargs-file $(OWN_XCHECK_BAD)) ) \
	  > $(OWN_SELFTEST)/xcheck_result.log 2>&1; then \
	  echo "selftest xcheck: FAIL, the bad input passed"; exit 1; \
	elif grep -q '^xcheck: FAIL (RTL: control output unknown' $(OWN_SELFTEST)/xcheck.log; then \
	  echo "selftest xcheck: failed as expected ($$(grep '^xcheck: FAIL' $(OWN_SELFTEST)/xcheck.log))"; \
	else \
	  echo "selftest xcheck: FAIL, the bad input did not fail on an unknown output, see $(OWN_SELFTEST)/xcheck.log"; exit 1; \
	fi
