# Identity remove ECO on the release 1.0 layout: patched copy and its design

ifndef ECO_MK
ECO_MK = 1

ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_BASE_FILES = $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py tests/cases/*) design.json

ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/ste_top.v
ECO_COMPARE_DIR = $(ECO_BUILD)/compare
ECO_CONE_TCL = $(ECO_COMPARE_DIR)/cone.tcl
ECO_FINAL = $(ECO_BUILD)/final
ECO_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
ECO_COMPARE_JOBS ?= 8

.PHONY: eco1-src eco1-compare

# Copy the sources and apply the patches to the copy. The base stays as it is.
eco1-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_BASE_FILES) scripts/eco_design.py
	rm -rf $(ECO_SRC) $(ECO_DESIGN)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) <$$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

# The patched bench on the patched RTL, every run of the ECO's design
.PHONY: eco1-bench
eco1-bench: $(ECO_DESIGN)
	BENCH_DESIGN=$(ECO_DESIGN) BENCH_OUT=$(ECO_BUILD)/bench bash tb/run_bench.sh

# Changed points of the patched netlist against the 1.0 netlist, and the cone
# that the layout step takes in, with the 1.0 layout's nets that it may reuse
eco1-compare: $(ECO_CONE_TCL)

$(ECO_CONE_TCL): $(ECO_NETLIST) $(NETLIST) $(FINAL_DIR)/ste_top.def scripts/eco_compare.py
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)
	sed -n '/^NETS /,/^END NETS/p' $(FINAL_DIR)/ste_top.def | sed -n 's/^ *- *\([^ ]*\).*/\1/p' | tr -d '\\' \
	  >$(ECO_COMPARE_DIR)/layout_nets.txt
	python3 scripts/eco_compare.py --old $(NETLIST) --new $(ECO_NETLIST) --lib $(ECO_LIBS) \
	  --layout-nets $(ECO_COMPARE_DIR)/layout_nets.txt --jobs $(ECO_COMPARE_JOBS) \
	  --out $(ECO_COMPARE_DIR)/cone.json --report $(ECO_COMPARE_DIR)/report.txt --tcl $@.tmp
	mv $@.tmp $@

endif
