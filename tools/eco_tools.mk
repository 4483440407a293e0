# Tool steps of release 1.1 on the patched copies in $(REL11_DIR): gatesyn, eqcheck and Poppy. Included by eco.mk.

REL11_EQUIV_DIR ?= build/eqcheck_rel11
REL11_RUNS ?=

.PHONY: synth-rel11 equiv-rel11 sim-rel11

synth-rel11: $(REL11_SYNTH_DIR)/ipred.v

$(REL11_SYNTH_DIR)/ipred.v: $(REL11_DIR)/design.json $(CONSTRAINTS) tools/synth.tcl
	@mkdir -p $(REL11_SYNTH_DIR)
	rm -rf $(REL11_SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(REL11_SYNTH_DIR) $(REL11_DIR)/sources.f > $(REL11_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(REL11_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E 'clock gates held|tie cells held|FLOW-04[0-6]' $(REL11_SYNTH_DIR)/synth.log
	@cat $(REL11_SYNTH_DIR)/units.txt

# eqcheck refuses a path through a link, so it runs in the real folder behind build/.
equiv-rel11: $(REL11_SYNTH_DIR)/ipred.v
	python3 tools/eqcheck_job.py $(REL11_SYNTH_DIR) $(REL11_EQUIV_DIR)
	cd $$(realpath $(REL11_EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 1 run.log; exit $$status; }

# Bench runs on the 1.1 RTL; REL11_RUNS picks those whose plusargs hold it
sim-rel11: $(REL11_DIR)/design.json
	@mkdir -p $(REL11_SIM_DIR)
	python3 tools/sim_args.py files --design $(REL11_DIR)/design.json > $(REL11_SIM_DIR)/rtl.f
	python3 tools/sim_args.py runs --design $(REL11_DIR)/design.json | grep -F -e '$(REL11_RUNS)' > $(REL11_SIM_DIR)/runs.txt
	@status=0; while read -r run; do \
	  log=$(REL11_SIM_DIR)/rtl_$$(echo $$run | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  poppy sim -f $(REL11_SIM_DIR)/rtl.f --seed $(SEED) --threads $(SIM_THREADS) --cache $(REL11_SIM_DIR)/cache $$run > $$log 2>&1 \
	    && grep -q 'BENCH PASS' $$log && echo "PASS $$run" || { echo "FAIL $$run ($$log)"; status=1; }; \
	done < $(REL11_SIM_DIR)/runs.txt; exit $$status
