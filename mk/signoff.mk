# Whole sign-off from a clean build

SIGNOFF_CONFIG ?= signoff/ste.toml
SIGNOFF_OUT ?= build/signoff/ste
SIGNOFF_JOBS ?= 6
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff clean-layout

# Remove every built stage, from synthesis to the hand-off views
clean-layout:
	rm -rf $(ECO_BUILD) $(STE_BUILD)/synth $(STE_BUILD)/place $(STE_BUILD)/floorplan $(STE_BUILD)/cts $(STE_BUILD)/grt \
	  $(STE_BUILD)/route $(STE_BUILD)/fill $(STE_BUILD)/eco $(STE_BUILD)/final $(STE_BUILD)/views $(STE_BUILD)/orfs

# Rebuild the layout to GDS with its timing ECO and the views, then run the
# sign-off command and the own checks side by side to the end. Fail if either
# failed.
signoff: clean-layout
	$(MAKE) --no-print-directory views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@echo "signoff: signoff run $(SIGNOFF_CONFIG), own checks beside it"
	@( $(MAKE) --no-print-directory own-checks >$(SIGNOFF_OUT)_own.log 2>&1; echo $$? >$(SIGNOFF_OUT)_own.status ) & \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) >$(SIGNOFF_OUT).log 2>&1 || status=1; \
	wait; \
	grep -E "^(FAIL|OPEN|ERROR)|^ +fail|SIGNOFF" $(SIGNOFF_OUT).log; \
	grep -E "^(own-checks|FIGURE|PASS|FAIL)|FAILED" $(SIGNOFF_OUT)_own.log; \
	[ "$$(cat $(SIGNOFF_OUT)_own.status)" = 0 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL (logs $(SIGNOFF_OUT).log, $(SIGNOFF_OUT)_own.log)"; fi; \
	exit $$status
