# Swellfish-STE compact derivative flow settings

# The block's settings, with the hooks and project paths kept at flow/
COMPACT_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(COMPACT_DIR)/../config.mk
FLOW_DIR := $(abspath $(COMPACT_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# floorplan: the next part's 200 x 320 um outline, core 2.16 um inside the
# die on whole sites and rows
export DIE_AREA = 0 0 200 320
export CORE_AREA = 2.16 2.16 197.802 317.79
export MACRO_PLACEMENT_TCL = $(COMPACT_DIR)/floorplan.tcl

# The record corridor keeps its height and its distance from the north edge
export RECORD_CORRIDOR = 200 264
