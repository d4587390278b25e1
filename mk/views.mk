# Hand-off views taken from the routed layout

# The functional constraints of each grade that judges the layout go with the
# views: both grades' for release 1.4, the 952 MHz grade's for the derivative.
# One Liberty view a corner serves both grades: the timing model is written
# with the port delays, loads and derates set aside, so its arcs do not depend
# on the period or the port budgets.
VIEW_SDC_FILES_ste = constraints/ste_func_952mhz.sdc constraints/ste_func.sdc constraints/ste_shift.sdc
VIEW_SDC_FILES_ste-compact = constraints/ste_func_952mhz.sdc constraints/ste_shift.sdc
VIEW_SDC_FILES = $(VIEW_SDC_FILES_$(LAYOUT))
VIEW_FILES = ste_top.gds ste_top.v ste_top_pg.v ste_top.lef ste_top_slow.lib ste_top_fast.lib \
  ste_top_slow.spef ste_top_fast.spef $(notdir $(VIEW_SDC_FILES)) ste_top_rules.txt
ROUTER_DRC_REPORTS ?=
VIEW_RUN ?=

.PHONY: view-files

# Copy the layout, the netlist and the constraints of both grades and modes
# beside the timing views, and list every file with its checksum last, once
# all are in
view-files:
	@test -d $(VIEWS_DIR) || { echo "views: $(VIEWS_DIR) does not exist, run make views"; exit 1; }
	cp $(FINAL_DIR)/ste_top.gds $(FINAL_DIR)/ste_top.v $(VIEWS_DIR)/
	cp $(VIEW_SDC_FILES) $(VIEWS_DIR)/

	@echo "views: rule report of $(FINAL_DIR)/ste_top.def"
	@LAYOUT_DEF=$(FINAL_DIR)/ste_top.def LEF_FILES="$(OWN_LEFS)" CLOCK_PORTS="$(OWN_CLOCKS)" \
	  REPORT_FILE=$(VIEWS_DIR)/ste_top_rules.txt \
	  openroad -no_init -exit scripts/rule_report.tcl >$(STE_BUILD)/views_rules.log 2>&1; \
	grep -E "^(FIGURE|PASS|FAIL)" $(STE_BUILD)/views_rules.log; \
	grep -qE "^(PASS|FAIL) rule_report" $(STE_BUILD)/views_rules.log \
	  || { echo "views: the rule report did not finish (log $(STE_BUILD)/views_rules.log)"; exit 1; }

	@if [ -n "$(strip $(ROUTER_DRC_REPORTS))" ]; then \
	  for report in $(ROUTER_DRC_REPORTS); do \
	    cp $$report $(VIEWS_DIR)/ste_top_$$(basename $$report | sed 's/^[0-9_]*//'); \
	    echo "views: router DRC report $$report, $$(grep -c 'violation type' $$report) violations"; \
	  done; \
	else \
	  echo "views: no DRC report of the router in this build folder, so the views carry the rule report alone"; \
	fi

	@for file in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) $$(ls ste_top_*drc.rpt 2>/dev/null) >contents.tmp
	mv $(VIEWS_DIR)/contents.tmp $(VIEWS_DIR)/contents.txt
	@ls -l $(VIEWS_DIR)

# Print the worst setup and clock-to-output time of each interface in the slow
# timing view beside the port budgets, as the table of the integration notes,
# once for each grade's budgets and period
VIEW_GRADES_ste = 952:signoff/ste-952mhz.limits.toml 850:signoff/ste.limits.toml
VIEW_GRADES_ste-compact = 952:signoff/ste-compact.limits.toml
VIEW_GRADES ?= $(VIEW_GRADES_$(LAYOUT))
.PHONY: port-timing
port-timing:
	@status=0; \
	run="$(VIEW_RUN)"; \
	for grade in $(VIEW_GRADES); do \
	  python3 scripts/port_timing.py $(VIEWS_DIR)/ste_top_slow.lib --limits $${grade#*:} \
	    --run "$${grade%%:*} MHz grade$${run:+, $$run}" || status=1; \
	done; \
	exit $$status
