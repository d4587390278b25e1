# Swellfish-STE block build

.PHONY: all help
all: help

help:
	@echo "make test      unit benches and the top-level bench (Verilator)"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth     synthesis of ste_top"
	@echo "make place     floorplan and global placement"
	@echo "make signoff   whole flow and sign-off from a clean checkout"

-include tools/tools.mk
-include tools/equiv.mk
-include mk/*.mk
