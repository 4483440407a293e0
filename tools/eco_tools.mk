# gatesyn and eqcheck steps of release 1.1, from the mainline sources or a file list. Included by eco.mk.

REL11_EQUIV_DIR ?= build/eqcheck_rel11

.PHONY: synth-rel11 equiv-rel11

synth-rel11:
	@if ! $(call stage_current,synth-rel11); then \
	  set -e; \
	  mkdir -p $(REL11_SYNTH_DIR); \
	  rm -rf $(REL11_SYNTH_DIR)/stages $(REL11_SYNTH_DIR)/ipred.v; \
	  echo "gatesyn tools/synth.tcl $(REL11_SYNTH_DIR) $(REL11_FILE_LIST)"; \
	  IPRED_SYNTH_SDC=$(SDC_DIR)/ipred_func.sdc gatesyn tools/synth.tcl $(REL11_SYNTH_DIR) $(REL11_FILE_LIST) > $(REL11_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REL11_SYNTH_DIR)/synth.log; rm -f $(REL11_SYNTH_DIR)/ipred.v; exit 1; }; \
	  grep -E 'clock gates held|tie cells held|FLOW-04[0-6]' $(REL11_SYNTH_DIR)/synth.log; \
	  cat $(REL11_SYNTH_DIR)/units.txt; \
	  $(call stage_done,synth-rel11); \
	fi

# eqcheck refuses a path through a link, so it runs in the real folder behind build/.
equiv-rel11: synth-rel11
	@if ! $(call stage_current,equiv-rel11); then \
	  set -e; \
	  python3 tools/eqcheck_job.py $(REL11_SYNTH_DIR) $(REL11_EQUIV_DIR); \
	  cd $$(realpath $(REL11_EQUIV_DIR)); \
	  status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; tail -n 1 run.log; \
	  cd $(CURDIR); [ $$status -eq 0 ] || exit $$status; \
	  $(call stage_done,equiv-rel11); \
	fi
