# Equivalence of the placed netlist with the RTL (eqcheck)

EQUIV_DIR = $(STE_BUILD)/equiv

# Runs on the netlist that 'make place' left; it never starts a placement.
.PHONY: equiv
equiv:
	@test -s $(PLACE_DIR)/ste_top.v || { echo "equiv: no placed netlist, run make place first"; exit 1; }
	bash tools/equiv.sh $(PLACE_DIR)/ste_top.v $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL_FILES)

# Runs on the synthesized netlist, before placement
.PHONY: equiv-synth
equiv-synth:
	@test -s $(NETLIST) || { echo "equiv: no synthesized netlist, run make synth first"; exit 1; }
	bash tools/equiv.sh $(NETLIST) $(SYNTH_DIR)/stages $(STE_BUILD)/equiv_synth $(RTL_FILES)
