# Whole sign-off from a clean build

SIGNOFF_CONFIG ?= signoff/ste.toml
SIGNOFF_OUT ?= build/signoff/ste
SIGNOFF_JOBS ?= 6
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
IR_CONFIG ?= signoff/ste-ir.toml
IR_OUT ?= build/signoff/ste-ir
IR_LAYOUT ?= $(FINAL_DIR)/ste_top.gds

# release 1.3, the ECO on the 1.2 layout
ECO_SIGNOFF_CONFIG ?= signoff/ste-eco2.toml
ECO_SIGNOFF_OUT ?= build/signoff/ste-eco2

.PHONY: signoff clean-layout ir-all-active eco-ir-all-active

# Remove every built stage, from synthesis to the hand-off views
clean-layout:
	rm -rf $(ECO_BUILD) $(STE_BUILD)/synth $(STE_BUILD)/place $(STE_BUILD)/floorplan $(STE_BUILD)/cts $(STE_BUILD)/grt \
	  $(STE_BUILD)/route $(STE_BUILD)/fill $(STE_BUILD)/eco $(STE_BUILD)/final $(STE_BUILD)/views $(STE_BUILD)/orfs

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

eco-ir-all-active: $(ECO_FINAL)/ste_top.gds
	$(MAKE) --no-print-directory ir-all-active IR_CONFIG=signoff/ste-eco2-ir.toml IR_OUT=$(ECO_SIGNOFF_OUT)-ir \
	  IR_LAYOUT=$(ECO_FINAL)/ste_top.gds

# Rebuild the 1.2 layout to GDS with its timing ECO and the views, then the
# release 1.3 ECO on it with its views. Run the sign-off command on both
# layouts side by side, each with its own checks beside it, and then the IR
# drops of both with every SRAM active, side by side. Fail if any failed.
signoff: clean-layout
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	@echo "signoff: signoff run $(SIGNOFF_CONFIG) and $(ECO_SIGNOFF_CONFIG), own checks beside each"
	@( $(MAKE) --no-print-directory own-checks >$(SIGNOFF_OUT)_own.log 2>&1; echo $$? >$(SIGNOFF_OUT)_own.status ) & \
	( $(MAKE) --no-print-directory eco-own-checks >$(ECO_SIGNOFF_OUT)_own.log 2>&1; echo $$? >$(ECO_SIGNOFF_OUT)_own.status ) & \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) >$(SIGNOFF_OUT).log 2>&1; \
	  echo $$? >$(SIGNOFF_OUT).status ) & \
	( signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) >$(ECO_SIGNOFF_OUT).log 2>&1; \
	  echo $$? >$(ECO_SIGNOFF_OUT).status ) & \
	wait; \
	status=0; \
	for run in $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT); do \
	  grep -E "^(FAIL|OPEN|ERROR)|^ +fail|SIGNOFF" $$run.log; \
	  grep -E "^(own-checks|FIGURE|PASS|FAIL)|FAILED" $${run}_own.log; \
	  [ "$$(cat $$run.status)" = 0 ] && [ "$$(cat $${run}_own.status)" = 0 ] || status=1; \
	done; \
	( $(MAKE) --no-print-directory ir-all-active >$(IR_OUT)_make.log 2>&1; echo $$? >$(IR_OUT).status ) & \
	( $(MAKE) --no-print-directory eco-ir-all-active >$(ECO_SIGNOFF_OUT)-ir_make.log 2>&1; \
	  echo $$? >$(ECO_SIGNOFF_OUT)-ir.status ) & \
	wait; \
	cat $(IR_OUT)_make.log $(ECO_SIGNOFF_OUT)-ir_make.log; \
	[ "$$(cat $(IR_OUT).status)" = 0 ] && [ "$$(cat $(ECO_SIGNOFF_OUT)-ir.status)" = 0 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL (logs in $(dir $(SIGNOFF_OUT)))"; fi; \
	exit $$status
