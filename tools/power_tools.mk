# Power study of release 2.0: SRAM accesses in the simulator, and figures from its sign-off power run and routed layout.
# Included by the top Makefile, or run alone from the project root: make -f tools/power_tools.mk power-study

POWER_DIR ?= build/power
POWER_DESIGN ?= releases/2.0/design.json
POWER_STREAMS ?= workload mixed
POWER_RUN ?= build/signoff_2_0
POWER_DEF ?= build/layout/results/asap7/ipred/rel20/6_final.def
POWER_NETLIST ?= build/own_2_0/6_final/ipred.v
POWER_SDC ?= releases/2.0/constraints/ipred_func.sdc
POWER_SPEF ?= $(POWER_RUN)/parasitics/SS.spef
POWER_SEED ?= 1
POWER_THREADS ?= 4
POWER_PERIOD_NS ?= 0.941
POWER_PYTHON ?= python3
POWER_OPENROAD ?= openroad

POWER_PLATFORM = $(FLOW_HOME)/platforms/asap7
POWER_LEFS = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(POWER_PLATFORM)/lef/$(macro).lef)
POWER_BIND := sim/power/ipred_sram_activity.sv sim/power/ipred_sram_activity_bind.sv

.PHONY: power-study power-sram-activity power-split power-groups power-sram-timing power-clock-tree power-ungated \
  power-buffers power-arcs

power-study: power-sram-activity power-split power-groups power-sram-timing power-clock-tree power-ungated \
  power-buffers power-arcs

# Reads and writes of every SRAM per clk cycle, on each stream of the bench
power-sram-activity:
	@mkdir -p $(POWER_DIR)
	python3 tools/sim_args.py files --design $(POWER_DESIGN) > $(POWER_DIR)/sram_activity.f
	printf '%s\n' $(POWER_BIND) >> $(POWER_DIR)/sram_activity.f
	@for stream in $(POWER_STREAMS); do \
	  poppy sim -f $(POWER_DIR)/sram_activity.f --seed $(POWER_SEED) --threads $(POWER_THREADS) --cache $(POWER_DIR)/cache \
	    +test=$$stream +period_ns=$(POWER_PERIOD_NS) > $(POWER_DIR)/sram_activity_$$stream.log 2>&1 \
	    && python3 scripts/check_bench_log.py $(POWER_DIR)/sram_activity_$$stream.log \
	    || { echo "FAIL test=$$stream ($(POWER_DIR)/sram_activity_$$stream.log)"; exit 1; }; \
	done
	$(POWER_PYTHON) scripts/sram_activity.py $(foreach stream,$(POWER_STREAMS),$(stream)=$(POWER_DIR)/sram_activity_$(stream).log) \
	  $(if $(wildcard $(POWER_DIR)/sram_split.log),--clock-pin $(POWER_DIR)/sram_split.log)

# SRAM power by pin on the sign-off run's activity
power-split:
	@mkdir -p $(POWER_DIR)
	POWER_RUN=$(POWER_RUN) $(POWER_OPENROAD) -no_splash -threads 1 -exit scripts/sram_power_split.tcl > $(POWER_DIR)/sram_split.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/sram_split.log; exit 1; }
	@sed -n '/^instance /,/^sram_power_split/p' $(POWER_DIR)/sram_split.log

power-groups:
	$(POWER_PYTHON) scripts/power_groups.py $(POWER_RUN) --units

# Slack of the paths at the SRAMs and the clock gates' delay, at SS and FF on the routed layout
power-sram-timing:
	@mkdir -p $(POWER_DIR)
	CHECK_DEF=$(POWER_DEF) CHECK_SDC=$(POWER_SDC) CHECK_SPEF=$(POWER_SPEF) CHECK_CORNERS="slow fast" \
	  $(POWER_OPENROAD) -no_splash -threads $(POWER_THREADS) -exit scripts/sram_timing.tcl > $(POWER_DIR)/sram_timing.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/sram_timing.log; exit 1; }
	@sed -n '/^registers on clk/,/^sram_timing/p' $(POWER_DIR)/sram_timing.log

power-clock-tree:
	$(POWER_PYTHON) scripts/clock_tree_report.py --def $(POWER_DEF) --power $(POWER_RUN)/power/instances.tsv

power-ungated:
	$(POWER_PYTHON) scripts/ungated_registers.py --netlist $(POWER_NETLIST) --lef $(POWER_LEFS) \
	  --power $(POWER_RUN)/power/instances.tsv

power-buffers:
	$(POWER_PYTHON) scripts/buffer_units.py --netlist $(POWER_NETLIST) --lef $(POWER_LEFS) \
	  --power $(POWER_RUN)/power/instances.tsv

# Clock-gate and buffer arcs behind the SRAM gate's delay and the trunk buffer sizes
POWER_NLDM = $(POWER_PLATFORM)/lib/NLDM

power-arcs:
	@$(POWER_PYTHON) scripts/liberty_arc.py $(POWER_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib ICGx1_ASAP7_75t_R CLK GCLK --slew 40 --load 1
	@$(POWER_PYTHON) scripts/liberty_arc.py $(POWER_NLDM)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib ICGx1_ASAP7_75t_R CLK GCLK --slew 30 --load 1
	@$(POWER_PYTHON) scripts/liberty_arc.py $(POWER_NLDM)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz BUFx8_ASAP7_75t_L A Y --slew 50 --load 4
	@for buffer in BUFx16f BUFx12f BUFx8; do \
	  $(POWER_PYTHON) scripts/liberty_arc.py $(POWER_NLDM)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz $${buffer}_ASAP7_75t_L A Y \
	    --slew 30 --load 24 --energy; \
	done
