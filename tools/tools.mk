# Synthesis, equivalence check, constraint check and simulation of ipred.
# Included by the top Makefile, or run alone from the project root: make -f tools/tools.mk synth

SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= build/eqcheck
SDC_CHECK_DIR ?= build/sdc_check
SIM_DIR ?= build/sim
SYNTH_FILE_LIST ?=
# Design file that synthesis takes its sources from when no file list is given
SYNTH_DESIGN ?= design.json
# tags: gatesyn's register names (releases 1.0 and 1.1); rtl: each register by its RTL name (release 2.0)
SYNTH_REGISTER_NAMES ?= tags
SEED ?= 1
SIM_THREADS ?= 4
# Another release's design file (SIM_DESIGN=build/rel10/design.json), and runs whose plusargs hold SIM_RUNS
SIM_DESIGN ?= design.json
SIM_RUNS ?=

MODES := func shift scan flow

# The release's constraints folder, SDC_DIR, is set in stages.mk.
include stages.mk

CONSTRAINTS = $(wildcard $(SDC_DIR)/*.sdc)

.PHONY: synth eqcheck sdc-check sim sim-netlist sim-idle-terms sim-idle-terms-selftest

# Synthesis, from the functional constraints or those that a release names for its build
SYNTH_SDC ?= $(SDC_DIR)/ipred_func.sdc

synth:
	@if ! $(call stage_current,synth); then \
	  set -e; \
	  mkdir -p $(SYNTH_DIR); \
	  rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/ipred.v; \
	  echo "gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST)"; \
	  IPRED_REGISTER_NAMES=$(SYNTH_REGISTER_NAMES) IPRED_SYNTH_DESIGN=$(SYNTH_DESIGN) IPRED_SYNTH_SDC=$(SYNTH_SDC) \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FILE_LIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_DIR)/ipred.v; exit 1; }; \
	  grep -E 'clock gates held|FLOW-04[0-6]' $(SYNTH_DIR)/synth.log; \
	  cat $(SYNTH_DIR)/units.txt; \
	  $(call stage_done,synth); \
	fi

# Equivalence of the synthesized netlist with the RTL
# eqcheck refuses a path through a link, so it runs in the real folder behind build/.
EQUIV_JOB ?= tools/eqcheck_job.py

eqcheck: synth
	@if ! $(call stage_current,synth-equiv); then \
	  set -e; \
	  python3 tools/eqcheck_job.py $(SYNTH_DIR) $(EQCHECK_DIR); \
	  cd $$(realpath $(EQCHECK_DIR)); \
	  status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; tail -n 1 run.log; \
	  cd $(CURDIR); [ $$status -eq 0 ] || exit $$status; \
	  $(call stage_done,synth-equiv); \
	fi

# Every mode's constraints on the synthesized netlist, in OpenSTA
sdc-check: synth
	@$(MAKE) --no-print-directory $(foreach mode,$(MODES),$(SDC_CHECK_DIR)/$(mode).log)

$(SDC_CHECK_DIR)/%.log: $(SYNTH_DIR)/ipred.v $(CONSTRAINTS) $(SDC_DIR)/check.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	NETLIST=$(SYNTH_DIR)/ipred.v SDC=$(SDC_DIR)/ipred_$*.sdc sta -no_splash -exit $(SDC_DIR)/check.tcl > $@.part 2>&1 || { grep -v 'Warning 1212' $@.part | tail -20; exit 1; }
	@mv $@.part $@
	@grep -E '^(note|PASS)' $@

# RTL simulation of every bench run, and the same on the synthesized netlist
sim:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/rtl.f
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/runs.txt
	@status=0; while read -r run; do \
	  log=$(SIM_DIR)/rtl_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(SIM_DIR)/rtl.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1 \
	    && python3 scripts/check_bench_log.py $$log && echo "PASS $$run" || { echo "FAIL $$run ($$log)"; status=1; }; \
	done < $(SIM_DIR)/runs.txt; exit $$status

sim-netlist: synth
	@mkdir -p $(SIM_DIR)
	gatesyn models $$(grep -v fakeram $(SYNTH_DIR)/libs.f | sed 's/^/--lib /') -o $(SIM_DIR)/cells.v > $(SIM_DIR)/cells.log 2>&1
	python3 tools/sim_args.py files --design $(SIM_DESIGN) --netlist $(SYNTH_DIR)/ipred.v --cells $(SIM_DIR)/cells.v > $(SIM_DIR)/netlist.f
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/runs.txt
	@status=0; while read -r run; do \
	  log=$(SIM_DIR)/netlist_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(SIM_DIR)/netlist.f -nospecify --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1 \
	    && python3 scripts/check_bench_log.py $$log && echo "PASS $$run" || { echo "FAIL $$run ($$log)"; status=1; }; \
	done < $(SIM_DIR)/runs.txt; exit $$status

# Every bench run with the idle-terms checker bound into the RTL
sim-idle-terms:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/idle_terms.f
	printf '%s\n' sim/bind/ipred_idle_terms.sv sim/bind/ipred_idle_terms_bind.sv >> $(SIM_DIR)/idle_terms.f
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/runs.txt
	@status=0; while read -r run; do \
	  log=$(SIM_DIR)/idle_terms_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(SIM_DIR)/idle_terms.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1; \
	  terms=$$(grep '^IDLE TERMS' $$log); \
	  if python3 scripts/check_bench_log.py $$log && echo "$$terms" | grep -q 'violations 0$$'; then echo "PASS $$run: $$terms"; \
	  else echo "FAIL $$run: $${terms:-no IDLE TERMS line} ($$log)"; status=1; fi; \
	done < $(SIM_DIR)/runs.txt; exit $$status

# The checker must fire when the intake terms are taken away
sim-idle-terms-selftest:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/idle_terms_bad.f
	printf '%s\n' sim/bind/ipred_idle_terms.sv tests/cases/idle_terms_unguarded_bind.sv >> $(SIM_DIR)/idle_terms_bad.f
	@poppy sim -f $(SIM_DIR)/idle_terms_bad.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  +test=workload > $(SIM_DIR)/idle_terms_bad.log 2>&1; \
	terms=$$(grep '^IDLE TERMS' $(SIM_DIR)/idle_terms_bad.log); \
	if echo "$$terms" | grep -q 'violations [1-9][0-9]*$$'; then echo "selftest idle terms: failed as expected ($$terms)"; \
	else echo "selftest idle terms: FAIL, $${terms:-no IDLE TERMS line} ($(SIM_DIR)/idle_terms_bad.log)"; exit 1; fi

# Tools the project runs, each on the search path
PROJECT_TOOLS := signoff gatesyn laypnr eqcheck poppy openroad sta verilator yosys klayout tclsh

.PHONY: tools-check
tools-check:
	@missing=""; for tool in $(PROJECT_TOOLS); do \
	  command -v $$tool >/dev/null 2>&1 || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: not installed:$$missing"; exit 1; fi; \
	echo "tools-check: $(words $(PROJECT_TOOLS)) tools found"

# The bench takes REVISION from the design file: a wrong value must fail test=ahb, and none must stop the build
REVISION_SELFTEST := $(SIM_DIR)/revision_selftest

.PHONY: bench-revision-selftest

bench-revision-selftest:
	@mkdir -p $(REVISION_SELFTEST)/wrong $(REVISION_SELFTEST)/missing
	@python3 scripts/release_design.py $(REVISION_SELFTEST)/wrong --define "IPRED_REVISION=32'h0000_0101"
	@python3 scripts/release_design.py $(REVISION_SELFTEST)/missing --drop-define IPRED_REVISION
	@status=0; \
	python3 tools/sim_args.py files --design $(REVISION_SELFTEST)/wrong/design.json > $(REVISION_SELFTEST)/wrong.f; \
	poppy sim -f $(REVISION_SELFTEST)/wrong.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  +test=ahb > $(REVISION_SELFTEST)/wrong.log 2>&1; \
	if grep -q 'BENCH PASS' $(REVISION_SELFTEST)/wrong.log || ! grep -q 'BENCH FAIL' $(REVISION_SELFTEST)/wrong.log; then \
	  echo "selftest bench revision: FAIL, a wrong REVISION value did not fail test=ahb"; status=1; \
	else echo "selftest bench revision: failed as expected ($$(grep -m1 'REVISION' $(REVISION_SELFTEST)/wrong.log))"; fi; \
	python3 tools/sim_args.py files --design $(REVISION_SELFTEST)/missing/design.json > $(REVISION_SELFTEST)/missing.f; \
	if poppy sim -f $(REVISION_SELFTEST)/missing.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  +test=ahb > $(REVISION_SELFTEST)/missing.log 2>&1 || grep -q 'BENCH PASS' $(REVISION_SELFTEST)/missing.log; then \
	  echo "selftest bench revision: FAIL, the bench ran without IPRED_REVISION"; status=1; \
	elif grep -q 'IPRED_REVISION' $(REVISION_SELFTEST)/missing.log; then \
	  echo "selftest bench revision: build stopped as expected ($$(grep -m1 'IPRED_REVISION' $(REVISION_SELFTEST)/missing.log))"; \
	else echo "selftest bench revision: FAIL, the build failed without naming IPRED_REVISION"; status=1; fi; \
	exit $$status

# Reset recovery of the clock-domain crossing, in both directions, at the rated periods and slower ones
# Poppy exits with 0 on a failing bench, so each run must also end in CDC PASS.
CDC_DIR ?= build/cdc
CDC_BENCH := tb/cdc_handshake_tb.sv
# clk and hclk periods in ns, the rated pair first
CDC_PERIODS ?= 0.941:2.0 2.5:8.0 2.5:40.0 10.0:8.0 10.0:2.0
CDC_PHASES ?= 25

.PHONY: cdc-test

cdc-test:
	@mkdir -p $(CDC_DIR)
	@python3 tools/sim_args.py files --design $(SIM_DESIGN) --top cdc_handshake_tb --bench $(CDC_BENCH) > $(CDC_DIR)/files.f
	@status=0; for direction in status config; do for periods in $(CDC_PERIODS); do \
	  clk=$${periods%%:*}; hclk=$${periods##*:}; log=$(CDC_DIR)/$${direction}_$${clk}_$${hclk}.log; \
	  code=0; poppy sim -f $(CDC_DIR)/files.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(CDC_DIR)/cache \
	    +direction=$$direction +clk_ns=$$clk +hclk_ns=$$hclk +phases=$(CDC_PHASES) > $$log 2>&1 || code=$$?; \
	  grep -E '^CDC (status|config) clk' $$log || echo "CDC $$direction clk $$clk hclk $$hclk: no summary, exit $$code ($$log)"; \
	  if [ $$code -ne 0 ] || ! grep -qx 'CDC PASS' $$log; then status=1; fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "CDC PASS"; else echo "CDC FAIL (logs in $(CDC_DIR))"; fi; exit $$status

# Survivors 3 and 98 of the mutants check on release 2.0, their checkers and the bench on copies with each mutant
MUTANT_PATCHES := tests/cases/mutant3_l0_columns.patch tests/cases/mutant98_l0_reader_gate.patch
L0_PROGRESS_CHECKER := sim/bind/ipred_l0_progress.sv
READER_GATE_CHECKER := sim/bind/ipred_reader_gate.sv

.PHONY: sim-l0-progress sim-l0-progress-selftest sim-reader-gate sim-reader-gate-selftest sim-reader-reset \
  sim-reader-reset-selftest sim-mutant-survivors

# SIM_DESIGN given on the command line still wins over this
sim-l0-progress sim-l0-progress-selftest sim-reader-gate sim-reader-gate-selftest sim-reader-reset \
  sim-reader-reset-selftest sim-mutant-survivors: SIM_DESIGN = releases/2.0/design.json

# $(1) copy folder, $(2) patch, applied to the RTL of SIM_DESIGN's release
mutant_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(dir $(SIM_DESIGN))rtl/*.sv $(1)/rtl/ \
  && patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(1) < $(2) \
  && python3 scripts/release_design.py $(1) --design $(SIM_DESIGN)

# Every bench run with the line-0 progress checker bound into the RTL
sim-l0-progress:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/l0_progress.f
	printf '%s\n' $(L0_PROGRESS_CHECKER) sim/bind/ipred_l0_progress_bind.sv >> $(SIM_DIR)/l0_progress.f
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/l0_progress_runs.txt
	@status=0; while read -r run; do \
	  log=$(SIM_DIR)/l0_progress_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(SIM_DIR)/l0_progress.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1; \
	  summary=$$(grep '^L0 PROGRESS' $$log); \
	  if python3 scripts/check_bench_log.py $$log && echo "$$summary" | grep -q 'violations 0$$'; then echo "PASS $$run: $$summary"; \
	  else echo "FAIL $$run: $${summary:-no L0 PROGRESS line} ($$log)"; status=1; fi; \
	done < $(SIM_DIR)/l0_progress_runs.txt; exit $$status

# The checker must fire on needs of one word, and on the copy with survivor 3
sim-l0-progress-selftest:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/l0_progress_bad.f
	printf '%s\n' $(L0_PROGRESS_CHECKER) tests/cases/l0_progress_need_one_bind.sv >> $(SIM_DIR)/l0_progress_bad.f
	$(call mutant_copy,$(SIM_DIR)/mutant3_l0_columns,tests/cases/mutant3_l0_columns.patch)
	python3 tools/sim_args.py files --design $(SIM_DIR)/mutant3_l0_columns/design.json > $(SIM_DIR)/l0_progress_mutant.f
	printf '%s\n' $(L0_PROGRESS_CHECKER) sim/bind/ipred_l0_progress_bind.sv >> $(SIM_DIR)/l0_progress_mutant.f
	@status=0; for input in bad mutant; do \
	  log=$(SIM_DIR)/l0_progress_$$input.log; \
	  poppy sim -f $(SIM_DIR)/l0_progress_$$input.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	    +test=narrow > $$log 2>&1; \
	  summary=$$(grep '^L0 PROGRESS' $$log); \
	  bench=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log); \
	  if echo "$$summary" | grep -q 'violations [1-9][0-9]*$$'; then \
	    echo "selftest l0 progress ($$input): failed as expected ($$summary; $${bench:-no bench verdict})"; \
	  else echo "selftest l0 progress ($$input): FAIL, $${summary:-no L0 PROGRESS line} ($$log)"; status=1; fi; \
	done; exit $$status

# Every bench run with the reader-gate checker bound into each edge reader
sim-reader-gate:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/reader_gate.f
	printf '%s\n' $(READER_GATE_CHECKER) sim/bind/ipred_reader_gate_bind.sv >> $(SIM_DIR)/reader_gate.f
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/reader_gate_runs.txt
	@status=0; while read -r run; do \
	  log=$(SIM_DIR)/reader_gate_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(SIM_DIR)/reader_gate.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1; \
	  readers=$$(grep -c '^READER GATE' $$log); \
	  if python3 scripts/check_bench_log.py $$log && [ $$readers -eq 3 ] \
	    && ! grep '^READER GATE' $$log | grep -vq 'violations 0$$'; then echo "PASS $$run"; \
	  else echo "FAIL $$run: $$readers READER GATE lines ($$log)"; status=1; fi; \
	  grep '^READER GATE' $$log | sed 's/^READER GATE ipred_tb\.dut\./  /; s/\.u_reader_gate//'; \
	done < $(SIM_DIR)/reader_gate_runs.txt; exit $$status

# The checker must fire when told that no reader advances
sim-reader-gate-selftest:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py files --design $(SIM_DESIGN) > $(SIM_DIR)/reader_gate_bad.f
	printf '%s\n' $(READER_GATE_CHECKER) tests/cases/reader_gate_stalled_bind.sv >> $(SIM_DIR)/reader_gate_bad.f
	@poppy sim -f $(SIM_DIR)/reader_gate_bad.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  +test=reset > $(SIM_DIR)/reader_gate_bad.log 2>&1; \
	failing=$$(grep '^READER GATE' $(SIM_DIR)/reader_gate_bad.log | grep -c 'violations [1-9][0-9]*$$'); \
	if [ $$failing -eq 3 ]; then echo "selftest reader gate: failed as expected in all 3 readers"; \
	  grep '^READER GATE' $(SIM_DIR)/reader_gate_bad.log | sed 's/^READER GATE ipred_tb\.dut\./  /; s/\.u_reader_gate//'; \
	else echo "selftest reader gate: FAIL, $$failing of 3 readers fired ($(SIM_DIR)/reader_gate_bad.log)"; exit 1; fi

# Core reset while the line-0 reader is busy, on the RTL with the reader-gate checker and on the copy with survivor 98.
# Both must pass, and their port traces must be the same.
READER_RESET_BENCH := tb/ipred_reader_reset_tb.sv

# $(1) design file, $(2) name of the run in SIM_DIR
reader_reset_run = rm -f $(SIM_DIR)/$(2).trace \
  && python3 tools/sim_args.py files --design $(1) --top ipred_reader_reset_tb --bench $(READER_RESET_BENCH) \
    > $(SIM_DIR)/$(2).f \
  && printf '%s\n' $(READER_GATE_CHECKER) sim/bind/ipred_reader_gate_bind.sv >> $(SIM_DIR)/$(2).f \
  && poppy sim -f $(SIM_DIR)/$(2).f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
    +trace=$(SIM_DIR)/$(2).trace > $(SIM_DIR)/$(2).log 2>&1

sim-reader-reset:
	@mkdir -p $(SIM_DIR)
	$(call mutant_copy,$(SIM_DIR)/mutant98_l0_reader_gate,tests/cases/mutant98_l0_reader_gate.patch)
	@status=0; \
	$(call reader_reset_run,$(SIM_DESIGN),reader_reset_rtl); \
	$(call reader_reset_run,$(SIM_DIR)/mutant98_l0_reader_gate/design.json,reader_reset_mutant98); \
	for run in rtl mutant98; do \
	  log=$(SIM_DIR)/reader_reset_$$run.log; \
	  if python3 scripts/check_bench_log.py $$log && ! grep '^READER GATE' $$log | grep -vq 'violations 0$$' \
	    && [ $$(grep -c '^READER GATE' $$log) -eq 3 ]; then echo "PASS reader reset ($$run): $$(grep -m1 '^reset over' $$log)"; \
	  else echo "FAIL reader reset ($$run) ($$log)"; status=1; fi; \
	  grep '^READER GATE.*u_l0_reader' $$log | sed 's/^READER GATE ipred_reader_reset_tb\.dut\./  /; s/\.u_reader_gate//'; \
	done; \
	if cmp -s $(SIM_DIR)/reader_reset_rtl.trace $(SIM_DIR)/reader_reset_mutant98.trace; then \
	  echo "PASS reader reset: port traces the same ($$(wc -l < $(SIM_DIR)/reader_reset_rtl.trace) cycles)"; \
	else echo "FAIL reader reset: port traces differ ($$(cmp $(SIM_DIR)/reader_reset_rtl.trace $(SIM_DIR)/reader_reset_mutant98.trace))"; status=1; fi; \
	exit $$status

# The trace comparison must tell a line-0 reader that files its words one cycle early, and the bench must fail a
# reset that misses the refused read
sim-reader-reset-selftest:
	@mkdir -p $(SIM_DIR)
	$(call mutant_copy,$(SIM_DIR)/l0_reader_index_early,tests/cases/l0_reader_index_early.patch)
	@status=0; \
	$(call reader_reset_run,$(SIM_DESIGN),reader_reset_rtl); \
	$(call reader_reset_run,$(SIM_DIR)/l0_reader_index_early/design.json,reader_reset_bad); \
	if [ -s $(SIM_DIR)/reader_reset_rtl.trace ] && [ -s $(SIM_DIR)/reader_reset_bad.trace ] \
	  && ! cmp -s $(SIM_DIR)/reader_reset_rtl.trace $(SIM_DIR)/reader_reset_bad.trace; then \
	  echo "selftest reader reset: traces differ as expected, $$(diff $(SIM_DIR)/reader_reset_rtl.trace $(SIM_DIR)/reader_reset_bad.trace | grep -c '^<') cycles"; \
	else echo "selftest reader reset: FAIL, the traces of the faulty copy and the RTL are the same or missing"; status=1; fi; \
	poppy sim -f $(SIM_DIR)/reader_reset_rtl.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
	  +reset_delay=3 > $(SIM_DIR)/reader_reset_early.log 2>&1; \
	if grep -q '^BENCH FAIL: the reset met no refused read' $(SIM_DIR)/reader_reset_early.log; then \
	  echo "selftest reader reset: failed as expected one edge early ($$(grep -m1 '^reset over' $(SIM_DIR)/reader_reset_early.log))"; \
	else echo "selftest reader reset: FAIL, a reset one edge early was not refused ($(SIM_DIR)/reader_reset_early.log)"; status=1; fi; \
	exit $$status

# Every bench run on a copy with each survivor applied. Each run must still pass, because a failing one would
# expose a mutant that the record of the repair argues no legal input can expose.
sim-mutant-survivors:
	@mkdir -p $(SIM_DIR)
	python3 tools/sim_args.py runs --design $(SIM_DESIGN) | grep -F -e '$(SIM_RUNS)' > $(SIM_DIR)/survivor_runs.txt
	@status=0; for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(SIM_DIR)/$$name; \
	  ( $(call mutant_copy,$$copy,$$patch) ) || { echo "FAIL $$name: the patch does not apply"; status=1; continue; }; \
	  python3 tools/sim_args.py files --design $$copy/design.json > $$copy/files.f; \
	  while read -r run; do \
	    log=$$copy/$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	    poppy sim -f $$copy/files.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache $$run > $$log 2>&1; \
	    if python3 scripts/check_bench_log.py $$log > /dev/null; then echo "survives $$name $$run"; \
	    else echo "FAIL $$name $$run: caught ($$log)"; status=1; fi; \
	  done < $(SIM_DIR)/survivor_runs.txt; \
	done; exit $$status
