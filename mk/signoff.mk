# Whole sign-off from a clean build

SIGNOFF_DIR ?= build/signoff
# the sign-off folder that make ir-maps reads
SIGNOFF_OUT ?= $(SIGNOFF_DIR)/$(firstword $(LAYOUT_CONFIGS))
SIGNOFF_JOBS ?= 6
# --release applies the release bars, --record writes the run's figures to
# runs/signoff.csv. SIGNOFF_FLAGS goes to every sign-off unless a
# configuration has its own, such as SIGNOFF_FLAGS_ste-compact=.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = ste-952mhz ste ste-compact
$(foreach config,$(SIGNOFF_CONFIGS),$(eval SIGNOFF_FLAGS_$(config) ?= $$(SIGNOFF_FLAGS)))
IR_CONFIG_ste = signoff/ste-952mhz-ir.toml
IR_CONFIG_ste-compact = signoff/ste-compact-ir.toml
IR_CONFIG ?= $(IR_CONFIG_$(LAYOUT))
IR_OUT ?= $(SIGNOFF_DIR)/$(basename $(notdir $(IR_CONFIG)))
IR_LAYOUT ?= $(FINAL_DIR)/ste_top.gds
# the 1.4 block's files, whose sums must stay those of its released layout (mend-01)
LAYOUT_SUMS = tests/cases/ste_layout_sums.txt
LAYOUT_SUMS_FINAL = placed_def final_def final_netlist abstract

.PHONY: signoff clean-layout ir-all-active layout-sums layout-sums-final

# Remove every built stage, from synthesis to the hand-off views
clean-layout:
	rm -rf $(STE_BUILD)/synth $(STE_BUILD)/place $(STE_BUILD)/floorplan $(STE_BUILD)/cts $(STE_BUILD)/grt \
	  $(STE_BUILD)/route $(STE_BUILD)/fill $(STE_BUILD)/eco $(STE_BUILD)/final $(STE_BUILD)/views $(STE_BUILD)/orfs

# Compare the 1.4 block's placed DEF, or with layout-sums-final its final files
# and abstract too, with the sums of its released layout
layout-sums:
	python3 scripts/layout_sums.py $(LAYOUT_SUMS) --only placed_def

layout-sums-final:
	python3 scripts/layout_sums.py $(LAYOUT_SUMS) --only $(LAYOUT_SUMS_FINAL)

# Power and IR drop with every SRAM active at the requirements' estimates.
# The run is partial by design, so each of its two checks must say PASS.
ir-all-active: $(IR_LAYOUT)
	@mkdir -p $(dir $(IR_OUT))
	@echo "ir-all-active: signoff run $(IR_CONFIG) --only power,ir"
	@signoff run $(IR_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(IR_OUT) >$(IR_OUT).log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR) |figures|SIGNOFF" $(IR_OUT).log; \
	grep -q "^PASS  power" $(IR_OUT).log && grep -q "^PASS  ir" $(IR_OUT).log && [ $$status -eq 0 ] || \
	  { echo "ir-all-active: FAIL (log $(IR_OUT).log)"; exit 1; }; \
	echo "ir-all-active: PASS"

# Each step and part of make signoff runs under the memory sampler, which
# writes its exit status, run time and peaks to SIGNOFF_MEMORY. A dry run
# (make -n) prints the steps and samples nothing.
SIGNOFF_MEMORY = $(SIGNOFF_DIR)/memory
SIGNOFF_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
# measure FILE,STEP[,LOG]: the sampler's command line, ahead of the command
measure = $(if $(SIGNOFF_DRY_RUN),,python3 scripts/memory_peak.py run --out $(SIGNOFF_MEMORY)/$(1).txt \
  --step="$(2)" $(if $(3),--log $(3)) --)
# built PART: the steps after the layouts run only on a layout that was built
built = $(if $(SIGNOFF_DRY_RUN),,grep -qx "status 0" $(SIGNOFF_MEMORY)/$(1).txt &&)
# Parts whose status decides, as FILE:NAME with _ for a space
SIGNOFF_PARTS = 1a_ste:layout_and_views_ste 1b_ste-compact:layout_and_views_ste-compact \
  1c_sums:sums_of_the_1.4_layout \
  2a_ste-952mhz:sign-off_ste-952mhz 2b_own_ste:own_checks_ste 3_ste:sign-off_ste \
  4a_ste-compact:sign-off_ste-compact 4b_own_ste-compact:own_checks_ste-compact \
  5a_ste-952mhz-ir:IR_ste-952mhz-ir 5b_ste-ir:IR_ste-ir 5c_ste-compact-ir:IR_ste-compact-ir
SIGNOFF_LOGS = $(foreach config,$(SIGNOFF_CONFIGS),$(config).log) own_checks_ste.log own_checks_ste-compact.log \
  $(foreach run,ste-952mhz-ir ste-ir ste-compact-ir,$(run).log $(run)_make.log)

SIGNOFF_PART_RUNS = $(addprefix signoff-part-run-,$(SIGNOFF_CONFIGS))
SIGNOFF_PART_LAYOUTS = signoff-part-layout-ste signoff-part-layout-ste-compact
SIGNOFF_PART_OWN = signoff-part-own-ste signoff-part-own-ste-compact
SIGNOFF_PART_IR = signoff-part-ir-ste-952mhz-ir signoff-part-ir-ste-ir signoff-part-ir-ste-compact-ir
.PHONY: $(SIGNOFF_PART_RUNS) $(SIGNOFF_PART_LAYOUTS) $(SIGNOFF_PART_OWN) $(SIGNOFF_PART_IR)

signoff-part-layout-ste: PART = 1a
signoff-part-layout-ste-compact: PART = 1b
# The flow's own make file is not safe in parallel, so each layout runs its
# stages one at a time, with the job slots of the make around it set aside.
$(SIGNOFF_PART_LAYOUTS): signoff-part-layout-%:
	@$(call measure,$(PART)_$*,- layout and views $*,$(SIGNOFF_DIR)/layout_$*.log) \
	  $(MAKE) --no-print-directory -j 1 views LAYOUT=$*

signoff-part-run-ste-952mhz: PART = 2a
signoff-part-run-ste: PART = 3
signoff-part-run-ste-compact: PART = 4a
$(SIGNOFF_PART_RUNS): signoff-part-run-%:
	@$(call measure,$(PART)_$*,- sign-off $*,$(SIGNOFF_DIR)/$*.log) \
	  signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS_$*) --out $(SIGNOFF_DIR)/$*

signoff-part-own-ste: PART = 2b
signoff-part-own-ste-compact: PART = 4b
$(SIGNOFF_PART_OWN): signoff-part-own-%:
	@$(call measure,$(PART)_own_$*,- own checks $*,$(SIGNOFF_DIR)/own_checks_$*.log) \
	  $(MAKE) --no-print-directory own-checks LAYOUT=$*

# The layouts are built by then. IR_LAYOUT is left empty, so that none of the
# IR runs side by side can start to rebuild one.
signoff-part-ir-ste-952mhz-ir: PART = 5a
signoff-part-ir-ste-ir: PART = 5b
signoff-part-ir-ste-compact-ir: PART = 5c
$(SIGNOFF_PART_IR): signoff-part-ir-%:
	@$(call measure,$(PART)_$*,- IR $*,$(SIGNOFF_DIR)/$*_make.log) \
	  $(MAKE) --no-print-directory ir-all-active IR_CONFIG=signoff/$*.toml IR_OUT=$(SIGNOFF_DIR)/$* IR_LAYOUT=

# Synthesize, rebuild both layouts and their views side by side from the one
# netlist, and hold release 1.4's
# files to their committed sums. Then sign the 1.4 block off at the 952 MHz
# grade beside its own checks, at the 850 MHz grade alone, and the derivative
# beside its own checks, one sign-off at a time: two side by side took 44 GiB
# with their own checks, and the kernel stopped one. Then
# run the three IR drops with every SRAM active side by side. A part beside
# another runs to its end when the other fails. Fail if any part failed, and
# name it. A sign-off must say SIGNOFF PASS, except that the derivative may
# say SIGNOFF OPEN while the pending list holds a row for it.
signoff:
	@$(MAKE) --no-print-directory clean-layout LAYOUT=ste
	@$(MAKE) --no-print-directory clean-layout LAYOUT=ste-compact
	@rm -rf $(SIGNOFF_MEMORY) && mkdir -p $(SIGNOFF_MEMORY)
	@rm -f $(addprefix $(SIGNOFF_DIR)/,$(SIGNOFF_LOGS))

	@-$(call measure,1,synthesis and both layouts and views) sh -c '$(MAKE) --no-print-directory synth && \
	  $(MAKE) --no-print-directory -j 2 signoff-part-layout-ste signoff-part-layout-ste-compact'
	@-$(call built,1a_ste) $(call measure,1c_sums,- sums of the 1.4 layout,$(SIGNOFF_DIR)/layout_sums.log) \
	  $(MAKE) --no-print-directory layout-sums-final

	@-$(call built,1a_ste) $(call measure,2,sign-off ste-952mhz and own checks ste) \
	  $(MAKE) --no-print-directory -j 2 signoff-part-run-ste-952mhz signoff-part-own-ste

	@-$(call built,1a_ste) $(MAKE) --no-print-directory signoff-part-run-ste

	@-$(call built,1b_ste-compact) $(call measure,4,sign-off ste-compact and own checks ste-compact) \
	  $(MAKE) --no-print-directory -j 2 signoff-part-run-ste-compact signoff-part-own-ste-compact

	@-$(call built,1a_ste) $(MAKE) --no-print-directory -j 2 signoff-part-ir-ste-952mhz-ir signoff-part-ir-ste-ir & \
	$(call built,1b_ste-compact) $(MAKE) --no-print-directory signoff-part-ir-ste-compact-ir; \
	wait

	@echo
	@for run in $(SIGNOFF_CONFIGS); do \
	  test -f $(SIGNOFF_DIR)/$$run.log && grep -E "^(FAIL|OPEN|ERROR)|^ +fail|SIGNOFF" $(SIGNOFF_DIR)/$$run.log; \
	done; \
	for layout in ste ste-compact; do \
	  test -f $(SIGNOFF_DIR)/own_checks_$$layout.log && \
	    grep -E "^(own-checks|own-hold-buffers|FIGURE|PASS|FAIL)|FAILED" $(SIGNOFF_DIR)/own_checks_$$layout.log; \
	done; \
	grep -E "^(PASS|FAIL) layout_sums|differs" $(SIGNOFF_DIR)/layout_sums.log; \
	for run in ste-952mhz-ir ste-ir ste-compact-ir; do \
	  test -f $(SIGNOFF_DIR)/$${run}_make.log && grep -E "figures|SIGNOFF|^ir-all-active" $(SIGNOFF_DIR)/$${run}_make.log; \
	done; true

	@echo
	@python3 scripts/memory_peak.py table --prefix "signoff: " $(SIGNOFF_MEMORY)/*.txt; true
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  name=$$(echo $${part#*:} | tr _ ' '); \
	  status=$$(sed -n 's/^status //p' $(SIGNOFF_MEMORY)/$${part%%:*}.txt 2>/dev/null); \
	  case "$$status" in \
	    0) ;; \
	    "") failed="$$failed, $$name (not run)";; \
	    *) failed="$$failed, $$name (exit $$status)";; \
	  esac; \
	done; \
	for run in $(SIGNOFF_CONFIGS); do \
	  grep -q "^SIGNOFF PASS $$run:" $(SIGNOFF_DIR)/$$run.log 2>/dev/null && continue; \
	  if [ $$run = ste-compact ] && grep -q "^SIGNOFF OPEN $$run:" $(SIGNOFF_DIR)/$$run.log 2>/dev/null && \
	    grep -q "^ste-compact:" tb/pending; then \
	    echo "signoff: $$run is open, with its rows in tb/pending"; continue; \
	  fi; \
	  failed="$$failed, sign-off $$run (no SIGNOFF PASS line)"; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "signoff: PASS (logs in $(SIGNOFF_DIR))"; \
	else \
	  echo "signoff: FAIL: $${failed#, } (logs in $(SIGNOFF_DIR))"; exit 1; \
	fi
