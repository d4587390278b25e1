# ECO steps that run the tools: synthesis of the patched copy (gatesyn) and
# the layout step on the 1.0 database (laypnr in the ORFS flow)

include mk/eco.mk

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco1-synth
eco1-synth: $(ECO_NETLIST)

# The same script and settings as the base's synthesis
$(ECO_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl
	@test -n "$(ECO_RTL_FILES)" || { echo "eco1-synth: no files listed in $(ECO_DESIGN)"; exit 1; }
	mkdir -p $(ECO_SYNTH_DIR)
	rm -f $@
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) $(THREADS) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@test -s $@ || { echo "eco1-synth: no netlist written"; exit 1; }
	@cat $(ECO_SYNTH_DIR)/vt_mix.rpt

# The layout step runs as a variant of the flow beside the base, from a copy
# of the base's final database, and finishes as the base does
ECO_VARIANT = eco1
ECO_RESULTS = $(ORFS_WORK)/results/asap7/ste/$(ECO_VARIANT)
ECO_LOGS = $(ORFS_WORK)/logs/asap7/ste/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco1-layout
eco1-layout: $(ECO_FINAL)/ste_top.gds

$(ECO_FINAL)/ste_top.gds: $(ECO_CONE_TCL) $(FINAL_DIR)/ste_top.gds flow/eco_function.tcl flow/rules.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ORFS_WORK)/reports/asap7/ste/$(ECO_VARIANT) $(ORFS_WORK)/objects/asap7/ste/$(ECO_VARIANT) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_base.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=5_eco_function \
	  ECO_CONE_TCL=$(abspath $(ECO_CONE_TCL)) ECO_BASE_CHAINS=$(abspath $(FINAL_DIR)/scan_chains.txt) \
	  ECO_NAME=$(ECO_VARIANT) ECO_REPORT=$(abspath $(ECO_FINAL)/eco_report.txt) ECO_ROUTE_THREADS=$(ROUTE_THREADS)
	@grep -E "^eco:" $(ECO_LOGS)/5_eco_function.log | grep -v "^eco: u_" | tail -20
	@test -s $(ECO_RESULTS)/5_route.odb -a -s $(ECO_RESULTS)/scan_chains.txt || \
	  { echo "eco1-layout: the layout step wrote no database (log $(ECO_LOGS)/5_eco_function.log)"; exit 1; }
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds scan_chains.txt; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco1-layout: $$file was not written (log $(ECO_LOGS))"; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/ste_top.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/ste_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/ste_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/ste_top.spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/ste_top.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_FINAL)/scan_chains.txt
	cp $(ECO_RESULTS)/6_final.gds $@
