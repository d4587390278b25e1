# Tool steps: synthesis (gatesyn), placement (laypnr in the ORFS flow), early sign-off

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
# Release 1.4's layout (grade-03) was built with eight threads, and the
# placer's and router's results depend on the count.
THREADS ?= 8
DESIGN_JSON ?= design.json

# Layout to build: ste, the release 1.4 block, or ste-compact, the same
# netlist in the derivative's outline. Each has its own build folder and flow
# settings, and the derivative reads the block's synthesized netlist.
LAYOUT ?= ste
ifeq ($(filter $(LAYOUT),ste ste-compact),)
$(error LAYOUT must be ste or ste-compact, not $(LAYOUT))
endif
STE_BUILD ?= build/$(LAYOUT)
FLOW_CONFIG_ste = flow/config.mk
FLOW_CONFIG_ste-compact = flow/compact/config.mk
FLOW_CONFIG = $(FLOW_CONFIG_$(LAYOUT))
SYNTH_DIR_ste = $(STE_BUILD)/synth
SYNTH_DIR_ste-compact = build/ste/synth
# sign-off configurations that judge the layout
LAYOUT_CONFIGS_ste = ste-952mhz ste
LAYOUT_CONFIGS_ste-compact = ste-compact
LAYOUT_CONFIGS = $(LAYOUT_CONFIGS_$(LAYOUT))

SYNTH_DIR = $(SYNTH_DIR_$(LAYOUT))
PLACE_DIR = $(STE_BUILD)/place
ORFS_WORK = $(abspath $(STE_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/ste/base
NETLIST = $(SYNTH_DIR)/ste_top.v
FUNC_SDC = constraints/ste_func_952mhz.sdc

# The platform sets DONT_USE_CELLS itself, so the flow takes it on the command
# line. DFFHQx4 has no scan twin and must stay out of every netlist.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# laypnr's hold repair also pads ends that meet the margin narrowly unless it
# is told to mend only the ends that miss. From the route-05 placement that
# padding took 790 cells after the tree. flow/post_cts.tcl passes these
# arguments on; the global route step's own repair call does not take them.
FLOW_HOLD_ARGS = -hold_missed_only

# The tree builder spends skew on timing unless bounded; 60 ps leaves room
# under the 80 ps limit for routing. Without BUFx6f and BUFx4f the latest
# registers, those on the ports at the die's edges, came 10 ps earlier in the
# tree step's estimate from the same placement.
FLOW_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_ARGS='$(FLOW_CTS_ARGS)' HOLD_REPAIR_ARGS='$(FLOW_HOLD_ARGS)' \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
LATE_FLOW_FILES = flow/cts.tcl flow/post_cts.tcl flow/fastroute.tcl flow/pre_global_route.tcl flow/eco.tcl flow/views.tcl \
  flow/eco_function.tcl \
  flow/final_report.tcl flow/picture.tcl flow/report_place.tcl
FLOW_FILES = flow/config.mk $(filter-out $(LATE_FLOW_FILES),$(wildcard flow/*.tcl)) $(wildcard constraints/*.sdc)
ifeq ($(LAYOUT),ste-compact)
FLOW_FILES += flow/compact/config.mk $(wildcard flow/compact/*.tcl)
endif

.PHONY: synth place early flow-check place-picture place-report hold-report

synth: $(NETLIST)

$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: no files listed in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@ || { echo "synth: no netlist written"; exit 1; }
	@cat $(SYNTH_DIR)/vt_mix.rpt

# Cells by module, every module kept as a level and optimized across the levels
UNITS_DIR = $(STE_BUILD)/units

.PHONY: synth-units
synth-units: $(UNITS_DIR)/cells_by_module.txt

$(UNITS_DIR)/cells_by_module.txt: $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth_units.tcl tools/cells_by_module.py
	@test -n "$(RTL_FILES)" || { echo "synth-units: no files listed in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(UNITS_DIR)
	rm -f $@ $(UNITS_DIR)/cells_by_module.rpt
	$(GATESYN) tools/synth_units.tcl $(UNITS_DIR) $(FUNC_SDC) $(THREADS) $(RTL_FILES) 2>&1 | tee $(UNITS_DIR)/synth.log
	@test -s $(UNITS_DIR)/cells_by_module.rpt || { echo "synth-units: no cell report written"; exit 1; }
	python3 tools/cells_by_module.py $(UNITS_DIR)/cells_by_module.rpt $@
	@cat $@

place: $(PLACE_DIR)/ste_top.def

# Each placement starts afresh, since the flow is told not to remake the
# synthesis results and would otherwise keep a stale database. Results are
# removed before each step, since the log pipes hide the tools' exit codes.
$(PLACE_DIR)/ste_top.def: $(NETLIST) $(FLOW_FILES) tools/tools.mk
	rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	mkdir -p $(ORFS_RESULTS) $(PLACE_DIR)
	rm -f $@ $(PLACE_DIR)/ste_top.v
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc
	PLACE_ODB=$(ORFS_RESULTS)/3_place.odb PLACE_OUT=$(abspath $(PLACE_DIR)) \
	  $(LAYPNR) -exit -no_splash tools/write_place.tcl 2>&1 | tee $(PLACE_DIR)/write.log
	@test -s $@ -a -s $(PLACE_DIR)/ste_top.v || { echo "place: no DEF or netlist written"; exit 1; }

# Release 1.4's placement is built for the 952 MHz grade and serves both
# grades. Each configuration runs to its end before the target fails.
early: $(PLACE_DIR)/ste_top.def
	@status=0; \
	for config in $(LAYOUT_CONFIGS); do \
	  signoff run signoff/$$config.toml --early $(PLACE_DIR)/ste_top.def --out $(STE_BUILD)/early/$$config || status=1; \
	done; \
	exit $$status

flow-check: $(PLACE_DIR)/ste_top.def
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/ste_top.def \
	  --netlist $(PLACE_DIR)/ste_top.v $(FLOORPLAN_CHECK_ARGS)

place-picture: $(PLACE_DIR)/ste_top.def
	PICTURE_DEF=$(PLACE_DIR)/ste_top.def PICTURE_PNG=$(PLACE_DIR)/ste_top.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl

place-report: $(PLACE_DIR)/ste_top.def
	REPORT_ODB=$(ORFS_RESULTS)/3_place.odb REPORT_SDC=$(FUNC_SDC) \
	  $(LAYPNR) -exit -no_splash flow/report_place.tcl 2>&1 | tee $(PLACE_DIR)/report.log

# Hold buffers of one stage by path class, stage of origin and cause, and the
# slack of each mode and corner: make hold-report HOLD_STAGE=cts (grt, eco or
# final). The earlier stages' DEFs give each buffer's stage of origin.
HOLD_STAGE ?= cts
HOLD_REPORT_DIR = $(abspath $(STE_BUILD)/hold)
# With HOLD_BUFFER_MAX set, the report fails above that many hold buffers
HOLD_BUFFER_MAX ?=
hold-report:
	mkdir -p $(HOLD_REPORT_DIR)
	rm -f $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE).* $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE)_*
	@origins=""; \
	for stage in cts grt eco; do \
	  [ $$stage = $(HOLD_STAGE) ] && break; \
	  origins="$$origins $$stage:$(abspath $(STE_BUILD))/$$stage/ste_top.def"; \
	done; \
	for mode in repair func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/hold_report.tcl) RUN_LOG_NAME_STEM=hold_report_$(HOLD_STAGE)_$$mode \
	    HOLD_STAGE=$(HOLD_STAGE) HOLD_MODE=$$mode HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) HOLD_ORIGINS="$$origins" \
	    HOLD_FUNC_SDC=$(abspath $(FUNC_SDC)) HOLD_SHIFT_SDC=$(abspath constraints/ste_shift.sdc) \
	    >$(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE)_$$mode.log 2>&1 || \
	    { grep -E "FAIL|Error" $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE)_$$mode.log; exit 1; }; \
	done
	@for file in hold_$(HOLD_STAGE).txt hold_$(HOLD_STAGE).csv hold_$(HOLD_STAGE)_repair.txt \
	  hold_$(HOLD_STAGE)_func.txt hold_$(HOLD_STAGE)_shift.txt; do \
	  test -s $(HOLD_REPORT_DIR)/$$file || { echo "hold-report: $$file was not written"; exit 1; }; \
	done
	@cat $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE)_func.txt $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE)_shift.txt \
	  $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE).txt
	@if [ -n "$(HOLD_BUFFER_MAX)" ]; then \
	  count=$$(sed -n 's/^stage $(HOLD_STAGE): [0-9]* cells, \([0-9]*\) hold buffers.*/\1/p' $(HOLD_REPORT_DIR)/hold_$(HOLD_STAGE).txt); \
	  [ -n "$$count" ] || { echo "FAIL hold-report: no hold buffer count in hold_$(HOLD_STAGE).txt"; exit 1; }; \
	  echo "FIGURE hold_buffers $$count"; \
	  if [ $$count -gt $(HOLD_BUFFER_MAX) ]; then echo "FAIL hold-report: $$count hold buffers, above $(HOLD_BUFFER_MAX)"; exit 1; fi; \
	  echo "PASS hold-report: $$count hold buffers, at most $(HOLD_BUFFER_MAX)"; \
	fi
