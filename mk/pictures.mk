# Pictures and power-grid reports of a finished layout

PICTURE_RUN ?= current
PICTURE_LAYOUT_DIR ?= $(STE_BUILD)/final
PICTURE_OUT ?= runs
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_TECH_LEF = $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef
PICTURE_SRAM_LEFS = $(foreach sram,$(shell sed -n 's/^SRAMS *= *//p' flow/config.mk),$(PICTURE_LEF_DIR)/$(sram).lef)
PICTURE_CELL_LEFS = $(foreach vt,L SL R,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
IR_SUPPLY ?= 0.7
GRID_REPORT ?= $(STE_BUILD)/reports/grid_channels-$(PICTURE_RUN).txt
IR_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/ste.limits.toml)

.PHONY: floorplan-picture ir-maps grid-channels eco-picture congestion-map

# Floorplan with the SRAMs, their pin edges, the record stages and the cells by unit
floorplan-picture:
	python3 scripts/floorplan_picture.py --def $(PICTURE_LAYOUT_DIR)/ste_top.def \
	  --netlist $(PICTURE_LAYOUT_DIR)/ste_top.v \
	  --lef $(PICTURE_TECH_LEF) $(PICTURE_CELL_LEFS) $(PICTURE_SRAM_LEFS) \
	  --title "ste_top, $(PICTURE_RUN)" --out $(PICTURE_OUT)/floorplan-$(PICTURE_RUN).png

# Gcells that global routing left over their adjusted capacity, on the SRAMs
# and the record corridor
congestion-map:
	python3 scripts/congestion_map.py --def $(STE_BUILD)/grt/ste_top.def --lef $(PICTURE_SRAM_LEFS) \
	  --report $(ORFS_REPORTS)/congestion.rpt \
	  --corridor $(shell sed -n 's/^export RECORD_CORRIDOR *= *//p' $(FLOW_SETTINGS_$(LAYOUT)) | tail -1) \
	  --title "$(PICTURE_RUN), global route" --out $(PICTURE_OUT)/congestion-$(PICTURE_RUN).png

# Static IR drop of each rail, from a sign-off output folder and the layout it read
ir-maps:
	python3 scripts/ir_map.py --ir-dir $(SIGNOFF_OUT)/ir --def $(SIGNOFF_OUT)/layout/final.def \
	  --lef $(PICTURE_SRAM_LEFS) --power VDD --ground VSS --supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_PCT) \
	  --title $(PICTURE_RUN) --out '$(PICTURE_OUT)/ir-{net}-$(PICTURE_RUN).png'

# Straps and stacks in the channels and row segments between SRAMs
grid-channels:
	@mkdir -p $(dir $(GRID_REPORT))
	python3 scripts/grid_channels.py --def $(PICTURE_LAYOUT_DIR)/ste_top.def --tech-lef $(PICTURE_TECH_LEF) \
	  --lef $(PICTURE_CELL_LEFS) $(PICTURE_SRAM_LEFS) >$(GRID_REPORT); \
	  status=$$?; cat $(GRID_REPORT); exit $$status

# Used spares and rerouted nets of a metal-only ECO against its routed base,
# with the wire added and taken away by net and layer. ECO_PICTURE_BASE_RUN
# names the base's run in the title, in place of its folder.
ECO_PICTURE_BASE_RUN ?= $(ECO_BASE_DIR)
ECO_PICTURE ?= $(ECO_BUILD)/eco_picture.png
ECO_WIRE_REPORT ?= $(ECO_BUILD)/eco_wires.txt
eco-picture:
	@mkdir -p $(dir $(ECO_PICTURE)) $(dir $(ECO_WIRE_REPORT))
	python3 scripts/eco_wires_picture.py --base $(ECO_BASE_DIR)/ste_top.def --def $(ECO_FINAL)/ste_top.def \
	  --lef $(PICTURE_SRAM_LEFS) $(PICTURE_CELL_LEFS) \
	  --title "ECO $(ECO_VARIANT) on $(ECO_PICTURE_BASE_RUN): used spares and rerouted nets" \
	  --out $(ECO_PICTURE) --report $(ECO_WIRE_REPORT)
