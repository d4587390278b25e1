# Own sign-off checks

# Files of the layout, as make builds them
OWN_LAYOUT_DIR ?= $(STE_BUILD)/final
OWN_DEF ?= $(OWN_LAYOUT_DIR)/ste_top.def
OWN_FLOORPLAN_DEF ?= $(STE_BUILD)/floorplan/ste_top.def
OWN_PLACED_DEF ?= $(STE_BUILD)/place/ste_top.def
OWN_PLACED_NETLIST ?= $(STE_BUILD)/place/ste_top.v
OWN_NETLIST ?= $(OWN_LAYOUT_DIR)/ste_top.v
OWN_SPEF ?= $(OWN_LAYOUT_DIR)/ste_top.spef
OWN_SPEF_SS ?= $(OWN_SPEF)
OWN_SPEF_FF ?= $(OWN_SPEF)
OWN_CHAIN_LIST ?= $(STE_BUILD)/orfs/results/asap7/ste/base/scan_chains.txt
OWN_ABSTRACT ?= $(STE_BUILD)/views/ste_top.lef
OWN_CORE_AREA ?= $(shell sed -n 's/^export CORE_AREA *= *//p' $(FLOW_SETTINGS_$(LAYOUT)) | tail -n 1)

# Release 1.4's results stay where earlier releases wrote them
OWN_OUT_ste = build/own_checks
OWN_OUT_ste-compact = $(STE_BUILD)/own_checks
OWN_OUT ?= $(OWN_OUT_$(LAYOUT))
OWN_FAULTS = $(OWN_OUT)/faults
OWN_CLOCKS ?= clk ring_clk

# Functional constraints of each speed grade, the grade that the layout is
# built at first. The checks that read them run once a grade.
OWN_GRADES_ste = 952mhz:constraints/ste_func_952mhz.sdc 850mhz:constraints/ste_func.sdc
OWN_GRADES_ste-compact = 952mhz:constraints/ste_func_952mhz.sdc
OWN_GRADES ?= $(OWN_GRADES_$(LAYOUT))
OWN_FUNC_SDC ?= $(word 2,$(subst :, ,$(firstword $(OWN_GRADES))))
OWN_MODES ?= $(addprefix func_,$(OWN_GRADES)) shift:constraints/ste_shift.sdc
OWN_CORNERS ?= SS FF
# release 1.2 target for the insertion delay, below the specification's 350 ps
OWN_MAX_INSERTION_PS ?= 340
OWN_SRAMS ?= fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
OWN_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
OWN_CELL_LEFS ?= $(foreach vt,L SL R,$(OWN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(OWN_SRAMS),$(OWN_LEF_DIR)/$(sram).lef)
OWN_TECH_LEF ?= $(OWN_LEF_DIR)/asap7_tech_1x_201209.lef
OWN_LEFS ?= $(OWN_TECH_LEF) $(OWN_CELL_LEFS)

# Outline and utilization at the floorplan
# The chip's floorplan fixes the compact die at 200 x 320 um, since its area
# goal alone would pass a 160 x 400 um die. That outline replaces the 52%
# starting utilization: release 1.4's 36,575 um2 of cells and SRAMs at the
# floorplan fill 59.2% of the compact's 61,750 um2 core. Release 1.4 keeps the
# script's 52% and 3 points.
OWN_DIE_SIZE_ste-compact = 200 320
OWN_DIE_SIZE ?= $(OWN_DIE_SIZE_$(LAYOUT))
OWN_START_UTILIZATION_PCT_ste-compact = 59.2
OWN_START_UTILIZATION_PCT ?= $(OWN_START_UTILIZATION_PCT_$(LAYOUT))
OWN_UTILIZATION_TOLERANCE_PCT_ste-compact = 3
OWN_UTILIZATION_TOLERANCE_PCT ?= $(OWN_UTILIZATION_TOLERANCE_PCT_$(LAYOUT))
OWN_OUTLINE_ARGS = $(strip $(if $(OWN_CORE_AREA),--core $(OWN_CORE_AREA)) \
  $(if $(OWN_DIE_SIZE),--die-size $(OWN_DIE_SIZE)) \
  $(if $(OWN_START_UTILIZATION_PCT),--start-utilization-pct $(OWN_START_UTILIZATION_PCT)) \
  $(if $(OWN_UTILIZATION_TOLERANCE_PCT),--utilization-tolerance-pct $(OWN_UTILIZATION_TOLERANCE_PCT)))

# Pin tables: the shapes of the layout's own table, and for the compact the
# names, edges and order of release 1.0's
OWN_PIN_TABLE_ste = tests/cases/abstract_pins_1_0.csv
OWN_PIN_TABLE_ste-compact = tests/cases/abstract_pins_compact.csv
OWN_PIN_TABLE ?= $(OWN_PIN_TABLE_$(LAYOUT))
OWN_PIN_EDGE_TABLE_ste-compact = tests/cases/abstract_pins_1_0.csv
OWN_PIN_EDGE_TABLE ?= $(OWN_PIN_EDGE_TABLE_$(LAYOUT))
OWN_PIN_ARGS = --check $(OWN_PIN_TABLE)$(if $(OWN_PIN_EDGE_TABLE), --check-edges $(OWN_PIN_EDGE_TABLE))

# The reset check of the RTL, which both layouts share, runs with release
# 1.4's checks
OWN_CHECKS_ste = own-clock own-vt-mix own-outline own-rules own-abstract own-pins own-record own-scan own-reset-x \
  own-hold-buffers own-spares own-reset-x-netlist own-reset-release bench-952mhz
OWN_CHECKS_ste-compact = own-clock own-vt-mix own-floorplan own-outline own-rules own-abstract own-pins own-record \
  own-scan own-hold-buffers own-spares own-reset-x-netlist own-reset-release bench-952mhz
OWN_CHECKS = $(OWN_CHECKS_$(LAYOUT))
OWN_FAULT_RUNS_ste = own-fault-clock own-fault-clock-slew own-fault-vt-mix own-fault-outline \
  own-fault-rules-reserved own-fault-rules-clock own-fault-rules-padding own-fault-abstract own-fault-pins own-fault-record \
  own-fault-scan own-fault-reset-x own-fault-spares-open own-fault-spares-tie own-fault-spares-free \
  own-fault-spares-clock own-fault-reset-x-netlist own-fault-floorplan-macro own-fault-layout-sums \
  own-fault-reset-release
OWN_FAULT_RUNS_ste-compact = own-fault-clock own-fault-clock-slew own-fault-vt-mix own-fault-outline own-fault-outline-size \
  own-fault-floorplan-macro own-fault-rules-reserved own-fault-rules-clock own-fault-rules-padding own-fault-abstract \
  own-fault-pins own-fault-pin-edge own-fault-record own-fault-scan own-fault-spares-open own-fault-spares-tie \
  own-fault-spares-free own-fault-spares-clock own-fault-reset-x-netlist own-fault-reset-release
OWN_FAULT_RUNS = $(OWN_FAULT_RUNS_$(LAYOUT))

.PHONY: own-checks own-faults $(sort $(foreach layout,ste ste-compact,$(OWN_CHECKS_$(layout)) $(OWN_FAULT_RUNS_$(layout))))

# Run every check to the end and fail if any failed
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "own-checks: $$check FAILED"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS own-checks"; else echo "FAIL own-checks"; fi; \
	exit $$status

# Clock latency, skew and slew, one session for each mode and corner
own-clock:
	@mkdir -p $(OWN_OUT)
	@status=0; \
	for entry in $(OWN_MODES); do \
	  mode=$${entry%%:*}; \
	  sdc=$${entry#*:}; \
	  for corner in $(OWN_CORNERS); do \
	    case $$corner in SS) spef=$(OWN_SPEF_SS);; FF) spef=$(OWN_SPEF_FF);; *) spef=$(OWN_SPEF);; esac; \
	    log=$(OWN_OUT)/clock_$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc LAYOUT_DEF=$(OWN_DEF) SPEF_FILE=$$spef \
	      LEF_FILES="$(OWN_LEFS)" CLOCKS="$(OWN_CLOCKS)" MAX_INSERTION_PS=$(OWN_MAX_INSERTION_PS) \
	      openroad -no_init -exit scripts/clock_report.tcl >$$log 2>&1 || status=1; \
	    grep -E "^(FIGURE|clock_report:|PASS|FAIL)" $$log; \
	    grep -q "^PASS clock_report" $$log || { status=1; echo "own-clock: $$mode $$corner did not pass (log $$log)"; }; \
	  done; \
	done; \
	exit $$status

own-vt-mix:
	python3 scripts/vt_mix.py $(OWN_NETLIST)

# The placement's floorplan check, without remaking the placement
own-floorplan:
	python3 scripts/check_floorplan.py --def $(OWN_PLACED_DEF) --netlist $(OWN_PLACED_NETLIST) $(FLOORPLAN_CHECK_ARGS)

own-outline:
	python3 scripts/outline_check.py --def $(OWN_DEF) --floorplan-def $(OWN_FLOORPLAN_DEF) --lef $(OWN_LEFS) \
	  $(OWN_OUTLINE_ARGS)

own-rules:
	@mkdir -p $(OWN_OUT)
	LAYOUT_DEF=$(OWN_DEF) LEF_FILES="$(OWN_LEFS)" CLOCK_PORTS="$(OWN_CLOCKS)" REPORT_FILE=$(OWN_OUT)/rule_report.txt \
	  openroad -no_init -exit scripts/rule_report.tcl >$(OWN_OUT)/rule_report.log 2>&1; \
	  status=$$?; grep -E "^(FIGURE|rule_report:|PASS|FAIL)" $(OWN_OUT)/rule_report.log; \
	  grep -q "^PASS rule_report" $(OWN_OUT)/rule_report.log && [ $$status -eq 0 ]

# Obstructions of the abstract on the reserved tracks, against the layout's
# supply shapes
own-abstract:
	python3 scripts/abstract_check.py --lef $(OWN_ABSTRACT) --def $(OWN_DEF) --tech-lef $(OWN_TECH_LEF)

# Hold buffers of the final layout against the release 1.2 target, and the
# slack of each mode, once a grade
# The report reads the flow's own final stage, whatever OWN_LAYOUT_DIR names.
# Each grade keeps its files in a folder of its own under OWN_OUT.
OWN_HOLD_BUFFER_MAX ?= 3500
own-hold-buffers:
	@status=0; \
	for entry in $(OWN_GRADES); do \
	  grade=$${entry%%:*}; \
	  sdc=$${entry#*:}; \
	  echo "own-hold-buffers: grade $$grade, $$sdc"; \
	  $(MAKE) --no-print-directory hold-report HOLD_STAGE=final HOLD_BUFFER_MAX=$(OWN_HOLD_BUFFER_MAX) \
	    HOLD_REPORT_DIR=$(abspath $(OWN_OUT))/hold_$$grade FUNC_SDC=$$sdc || \
	    { status=1; echo "own-hold-buffers: grade $$grade did not pass"; }; \
	done; \
	exit $$status

# Outline, pins and pin order of the abstract against the layout's table
own-pins:
	python3 scripts/pin_table.py --lef $(OWN_ABSTRACT) $(OWN_PIN_ARGS)

own-record:
	python3 scripts/record_two_cycles.py $(OWN_NETLIST) --lef $(OWN_CELL_LEFS)

own-scan:
	LEF_FILES="$(OWN_CELL_LEFS)" SCAN_SHIFT_OUT=$(OWN_OUT)/scan_shift \
	  bash scripts/scan_shift_sim.sh $(OWN_NETLIST) $(OWN_CHAIN_LIST)

# Spare groups, with the cells that a change has used
own-spares:
	@mkdir -p $(OWN_OUT)
	python3 scripts/spare_list.py --def $(OWN_DEF) --lef-dir $(OWN_LEF_DIR) \
	  --listing $(OWN_OUT)/spare_list.txt --table $(OWN_OUT)/spare_table.rst

# Release margin of each reset pin at its synchronizer's first flop, once a
# grade and corner
own-reset-release:
	@mkdir -p $(OWN_OUT)
	@status=0; \
	for entry in $(OWN_GRADES); do \
	  grade=$${entry%%:*}; \
	  sdc=$${entry#*:}; \
	  for corner in $(OWN_CORNERS); do \
	    case $$corner in SS) spef=$(OWN_SPEF_SS);; FF) spef=$(OWN_SPEF_FF);; *) spef=$(OWN_SPEF);; esac; \
	    log=$(OWN_OUT)/reset_release_$${grade}_$$corner.log; \
	    CORNER=$$corner GRADE=$$grade SDC_FILE=$$sdc NETLIST=$(OWN_NETLIST) SPEF_FILE=$$spef LEF_FILES="$(OWN_LEFS)" \
	      openroad -no_init -exit scripts/reset_release.tcl >$$log 2>&1 || status=1; \
	    grep -E "^(reset_release:|PASS|FAIL)" $$log; \
	    grep -q "^PASS reset_release" $$log || { status=1; echo "own-reset-release: $$grade $$corner did not pass (log $$log)"; }; \
	  done; \
	done; \
	exit $$status

# Plant each fault in a copy of the layout's files and see its check fail
# expect_failure NAME COMMAND EXPECTED: the command must exit non-zero and
# print the expected line.
define expect_failure
	@mkdir -p $(OWN_FAULTS)
	@if $(2) >$(OWN_FAULTS)/$(1).log 2>&1; then \
	  echo "fault $(1): MISSED, the check passed (log $(OWN_FAULTS)/$(1).log)"; exit 1; \
	fi; \
	if ! grep -q "$(3)" $(OWN_FAULTS)/$(1).log; then \
	  echo "fault $(1): MISSED, the check failed without '$(3)' (log $(OWN_FAULTS)/$(1).log)"; exit 1; \
	fi; \
	grep -E "^(clock_report|vt_mix|outline_check|check_floorplan|rule_report|abstract_check|pin_table|layout_sums|record_two_cycles|scan_chains|scan_shift|reset_x|spare_list|reset_release):" \
	  $(OWN_FAULTS)/$(1).log | grep -vi "reading\|writing\|building\|running" | head -4; \
	echo "fault $(1): caught"
endef

own-faults:
	@status=0; \
	for fault in $(OWN_FAULT_RUNS); do \
	  $(MAKE) --no-print-directory $$fault || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS own-faults"; else echo "FAIL own-faults"; fi; \
	exit $$status

own-fault-clock:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/clock_slow_leaf.py $(OWN_SPEF_SS) $(OWN_FAULTS)/clock_slow_leaf.spef
	$(call expect_failure,clock,env CORNER=SS MODE=func SDC_FILE=$(OWN_FUNC_SDC) LAYOUT_DEF=$(OWN_DEF) \
	  SPEF_FILE=$(OWN_FAULTS)/clock_slow_leaf.spef LEF_FILES="$(OWN_LEFS)" CLOCKS="$(OWN_CLOCKS)" \
	  openroad -no_init -exit scripts/clock_report.tcl,FAIL clock_report)

own-fault-clock-slew:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/clock_slew_limit.py $(OWN_FUNC_SDC) $(OWN_FAULTS)/clock_slew_limit.sdc
	$(call expect_failure,clock_slew,env CORNER=SS MODE=func SDC_FILE=$(OWN_FAULTS)/clock_slew_limit.sdc \
	  LAYOUT_DEF=$(OWN_DEF) SPEF_FILE=$(OWN_SPEF_SS) LEF_FILES="$(OWN_LEFS)" CLOCKS="$(OWN_CLOCKS)" \
	  openroad -no_init -exit scripts/clock_report.tcl,clock-path limit)

own-fault-vt-mix:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/vt_mix_slvt.py $(OWN_NETLIST) $(OWN_FAULTS)/vt_mix_slvt.v
	$(call expect_failure,vt_mix,python3 scripts/vt_mix.py $(OWN_FAULTS)/vt_mix_slvt.v,FAIL vt_mix)

own-fault-outline:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/outline_turned.py $(OWN_DEF) $(OWN_FAULTS)/outline_turned.def
	$(call expect_failure,outline,python3 scripts/outline_check.py --def $(OWN_FAULTS)/outline_turned.def \
	  --floorplan-def $(OWN_FLOORPLAN_DEF) --lef $(OWN_LEFS) $(OWN_OUTLINE_ARGS),long side)

# A die of the compact's area in the wrong shape must fail on its size
own-fault-outline-size:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/outline_resized.py $(OWN_DEF) $(OWN_FAULTS)/outline_resized.def 160 400
	$(call expect_failure,outline_size,python3 scripts/outline_check.py --def $(OWN_FAULTS)/outline_resized.def \
	  --floorplan-def $(OWN_FLOORPLAN_DEF) --lef $(OWN_LEFS) $(OWN_OUTLINE_ARGS),not the chip's)

own-fault-floorplan-macro:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/macro_moved.py $(OWN_PLACED_DEF) $(OWN_FAULTS)/macro_moved.def 20
	$(call expect_failure,floorplan_macro,python3 scripts/check_floorplan.py --def $(OWN_FAULTS)/macro_moved.def \
	  --netlist $(OWN_PLACED_NETLIST) $(FLOORPLAN_CHECK_ARGS),within the keep-out)

# One byte changed in a copy of release 1.4's placed DEF must fail its sum
OWN_FAULT_SUMS_ROOT = $(OWN_FAULTS)/layout_sums
own-fault-layout-sums:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/byte_changed.py $(LAYOUT_SUMS) placed_def $(OWN_FAULT_SUMS_ROOT)
	$(call expect_failure,layout_sums,python3 scripts/layout_sums.py $(LAYOUT_SUMS) --only placed_def \
	  --root $(OWN_FAULT_SUMS_ROOT),FAIL layout_sums)

own-fault-rules-reserved own-fault-rules-clock own-fault-rules-padding: own-fault-rules-%:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/rule_offenders.py $(OWN_DEF) $(OWN_FAULTS)/rules_$*.def --rule $* --lef $(OWN_LEFS)
	$(call expect_failure,rules_$*,env LAYOUT_DEF=$(OWN_FAULTS)/rules_$*.def LEF_FILES="$(OWN_LEFS)" \
	  CLOCK_PORTS="$(OWN_CLOCKS)" REPORT_FILE=$(OWN_FAULTS)/rules_$*.txt \
	  openroad -no_init -exit scripts/rule_report.tcl,FAIL rule_report)

own-fault-abstract:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/abstract_bloat.py $(OWN_ABSTRACT) $(OWN_FAULTS)/abstract_bloat.lef
	$(call expect_failure,abstract,python3 scripts/abstract_check.py --lef $(OWN_FAULTS)/abstract_bloat.lef \
	  --def $(OWN_DEF) --tech-lef $(OWN_TECH_LEF),FAIL abstract_check)

own-fault-pins:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/pin_moved.py $(OWN_ABSTRACT) $(OWN_FAULTS)/pin_moved.lef
	$(call expect_failure,pins,python3 scripts/pin_table.py --lef $(OWN_FAULTS)/pin_moved.lef \
	  --check $(OWN_PIN_TABLE),FAIL pin_table)

# A pin taken to the opposite edge must fail the names, edges and order
own-fault-pin-edge:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/pin_other_edge.py $(OWN_ABSTRACT) $(OWN_FAULTS)/pin_other_edge.lef
	$(call expect_failure,pin_edge,python3 scripts/pin_table.py --lef $(OWN_FAULTS)/pin_other_edge.lef \
	  --check-edges $(OWN_PIN_EDGE_TABLE),pin_edges_differing 1)

own-fault-record:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/record_drop_stage.py $(OWN_NETLIST) $(OWN_FAULTS)/record_drop_stage.v --lef $(OWN_CELL_LEFS)
	$(call expect_failure,record,python3 scripts/record_two_cycles.py $(OWN_FAULTS)/record_drop_stage.v \
	  --lef $(OWN_CELL_LEFS),not a flop)

own-fault-scan:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/scan_enable_tied.py $(OWN_NETLIST) $(OWN_CHAIN_LIST) $(OWN_FAULTS)/scan_enable_tied.v
	$(call expect_failure,scan,env SCAN_SHIFT_OUT=$(OWN_FAULTS)/scan_shift LEF_FILES="$(OWN_CELL_LEFS)" \
	  bash scripts/scan_shift_sim.sh $(OWN_FAULTS)/scan_enable_tied.v $(OWN_CHAIN_LIST),SCAN SHIFT FAIL)

# An Elmore delay of 400 ps added to the rst_n net, which the constraints'
# half period still passes, must fail the release margin
own-fault-reset-release:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/reset_path_slow.py $(OWN_SPEF_SS) $(OWN_FAULTS)/reset_path_slow.spef
	$(call expect_failure,reset_release,env CORNER=SS GRADE=$(firstword $(subst :, ,$(firstword $(OWN_GRADES)))) \
	  SDC_FILE=$(OWN_FUNC_SDC) NETLIST=$(OWN_NETLIST) SPEF_FILE=$(OWN_FAULTS)/reset_path_slow.spef \
	  LEF_FILES="$(OWN_LEFS)" openroad -no_init -exit scripts/reset_release.tcl,rst_n margin)

# Each spare fault starts from the spares that the layout already uses
OWN_SPARE_MISS_open = is open
OWN_SPARE_MISS_tie = cannot change
OWN_SPARE_MISS_free = with every input on the tie net
OWN_SPARE_MISS_clock = is clocked from

own-fault-spares-open own-fault-spares-tie own-fault-spares-free own-fault-spares-clock: own-fault-spares-%:
	@mkdir -p $(OWN_FAULTS)
	python3 tests/faults/spare_faults.py $(OWN_DEF) $(OWN_FAULTS)/spares_$*.def --fault $* --lef-dir $(OWN_LEF_DIR)
	$(call expect_failure,spares_$*,python3 scripts/spare_list.py --def $(OWN_FAULTS)/spares_$*.def \
	  --lef-dir $(OWN_LEF_DIR),$(OWN_SPARE_MISS_$*))

# The four-state reset check runs in the simulator that tools/ names
-include tools/ownchecks.mk
