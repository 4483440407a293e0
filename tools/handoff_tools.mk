# laypnr steps of the hand-off views: the abstract, the netlists and each corner's timing model, from the
# routed database that only laypnr reads. Included by handoff.mk.

LAYPNR ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 2

# Abstract and netlists
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_DB) scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/layout.log; rm -f $(HANDOFF_LAYOUT_VIEWS); exit 1; }
	@if grep -E '^\[ERROR|^Error' $(HANDOFF_LOGS)/layout.log; then rm -f $(HANDOFF_LAYOUT_VIEWS); exit 1; fi
	@grep -E '^Abstract' $(HANDOFF_LOGS)/layout.log

# Timing model of one corner and the block's port timing under the same constraints
$(HANDOFF_WORK)/ipred_%_raw.lib $(HANDOFF_WORK)/block_%.tsv: $(HANDOFF_DB) $(HANDOFF_DIR)/ipred_%.spef \
    $(HANDOFF_DIR)/ipred_func.sdc scripts/handoff_model.tcl scripts/handoff_ports.tcl scripts/handoff_libs.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/ipred_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/ipred_func.sdc \
	  HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_LIB=$(HANDOFF_WORK)/ipred_$*_raw.lib \
	  HANDOFF_PORTS=$(HANDOFF_WORK)/block_$*.tsv HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(LAYPNR) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/model_$*.log; rm -f $(HANDOFF_WORK)/ipred_$*_raw.lib $(HANDOFF_WORK)/block_$*.tsv; exit 1; }
	@if grep -E '^\[ERROR|^Error' $(HANDOFF_LOGS)/model_$*.log; then rm -f $(HANDOFF_WORK)/block_$*.tsv; exit 1; fi
	@grep -E '^port timing' $(HANDOFF_LOGS)/model_$*.log | sed 's/^/block $*: /'
