# Settings of each layout for the checks that read it

# floorplan check of the placement, as make flow-check and CI run it
FLOORPLAN_CHECK_ARGS_ste = --config flow/config.mk
FLOORPLAN_CHECK_ARGS_ste-compact = --config flow/config.mk flow/compact/config.mk
FLOORPLAN_CHECK_ARGS = $(FLOORPLAN_CHECK_ARGS_$(LAYOUT))
