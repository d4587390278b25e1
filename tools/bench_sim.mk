# Four-state runs of the top-level bench in Poppy

POPPY ?= poppy
POPPY_DIR = build/bench_fourstate

.PHONY: bench-fourstate

bench-fourstate:
	@mkdir -p $(POPPY_DIR)
	python3 -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(d["files"] + sorted(glob.glob("rtl/models/*.sv")) + d["bench"]["files"]))' > $(POPPY_DIR)/files.f
	@echo "bench-fourstate: identity run in four states"
	$(POPPY) sim -f $(POPPY_DIR)/files.f --top ste_tb --seed 1 +test=identity +seed=3 +period_ns=1.176 > $(POPPY_DIR)/identity.log 2>&1 \
	  || { tail -20 $(POPPY_DIR)/identity.log; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)$$' $(POPPY_DIR)/identity.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(POPPY_DIR)/identity.log; echo "bench-fourstate: identity FAILED"; exit 1; }
	@echo "bench-fourstate: resets run from a random start state of the block"
	$(POPPY) sim -f $(POPPY_DIR)/files.f --top ste_tb --seed 2 --two-state=random:2 --two-state-module ste_top \
	  +test=resets +seed=8 +period_ns=1.176 > $(POPPY_DIR)/resets.log 2>&1 \
	  || { tail -20 $(POPPY_DIR)/resets.log; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)$$' $(POPPY_DIR)/resets.log | tail -1 | grep -qx 'BENCH PASS' \
	  || { tail -20 $(POPPY_DIR)/resets.log; echo "bench-fourstate: resets FAILED"; exit 1; }
	@echo "bench-fourstate: passed"
