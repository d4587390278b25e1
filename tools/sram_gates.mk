# SRAM clock gate check in Poppy

SRAM_GATES_OUT ?= build/sram_gates
SRAM_GATES_FAULTS = $(SRAM_GATES_OUT)/faults
SRAM_GATES_FAULT_RUNS = sram-gates-fault-stuck sram-gates-fault-late

.PHONY: sram-gates sram-gates-faults $(SRAM_GATES_FAULT_RUNS)

# Workload, identity, ring, ticket and resets runs, and the single operations
sram-gates:
	SRAM_GATES_OUT=$(SRAM_GATES_OUT) bash tools/sram_gates.sh

# sram_gates_fault NAME RUNS EXPECTED: the check on the faulty copy must fail
# and print the expected line
define sram_gates_fault
	@mkdir -p $(SRAM_GATES_FAULTS)/$(1)
	python3 tests/sram_gates/plant_fault.py $(1) $(SRAM_GATES_FAULTS)/$(1)
	@if SRAM_GATES_OUT=$(SRAM_GATES_FAULTS)/$(1) SRAM_GATES_FILES=$(SRAM_GATES_FAULTS)/$(1)/files.f \
	  SRAM_GATES_RUNS="$(2)" SRAM_GATES_TABLE= bash tools/sram_gates.sh >$(SRAM_GATES_FAULTS)/$(1).log 2>&1; then \
	  echo "fault $(1): MISSED, the check passed (log $(SRAM_GATES_FAULTS)/$(1).log)"; exit 1; \
	fi; \
	if ! grep -q "$(3)" $(SRAM_GATES_FAULTS)/$(1).log; then \
	  echo "fault $(1): MISSED, the check failed without '$(3)' (log $(SRAM_GATES_FAULTS)/$(1).log)"; exit 1; \
	fi; \
	grep -E "ERROR|^FAIL" $(SRAM_GATES_FAULTS)/$(1).log | head -4; \
	echo "fault $(1): caught"
endef

sram-gates-faults:
	@status=0; \
	for fault in $(SRAM_GATES_FAULT_RUNS); do \
	  $(MAKE) --no-print-directory $$fault || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS sram_gates faults"; else echo "FAIL sram_gates faults"; fi; \
	exit $$status

# A data SRAM's gate enable tied high clocks the macro while it is idle
sram-gates-fault-stuck:
	$(call sram_gates_fault,stuck,identity:3,clock edge while ce is low)

# A tag SRAM's gate enable a cycle late misses the edge of each write of the walk
sram-gates-fault-late:
	$(call sram_gates_fault,late,identity:3,ce high without a clock edge)
