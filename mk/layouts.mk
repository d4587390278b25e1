# Settings of each layout for the checks that read it

# flow settings, in the order that make reads them
FLOW_SETTINGS_ste = flow/config.mk
FLOW_SETTINGS_ste-compact = flow/config.mk flow/compact/config.mk

# floorplan check of the placement, as make flow-check and CI run it
# The compact band keeps release 1.4's margins round the placed utilization.
# The 1.4 placement fills 51.4% of its 73,200 um2 core (band 51 to 56%), and
# the same cells fill 61.0% of the compact's 61,750 um2 core.
FLOORPLAN_CHECK_ARGS_ste = --config $(FLOW_SETTINGS_ste)
FLOORPLAN_CHECK_ARGS_ste-compact = --config $(FLOW_SETTINGS_ste-compact) --utilization 60.5 65.5
FLOORPLAN_CHECK_ARGS = $(FLOORPLAN_CHECK_ARGS_$(LAYOUT))

# Supply feed points of the chip, for the [power] table of each layout's
# sign-off file: every M9 strap, 50 um apart, from 25 um above the south edge
# in the current parts and from 10 um in the next part
FEED_POINT_ARGS_ste = --first 25 --pitch 50
FEED_POINT_ARGS_ste-compact = --first 10 --pitch 50
.PHONY: feed-points
feed-points:
	@test -s $(FLOORPLAN_DIR)/ste_top.def || { echo "feed-points: no floorplan DEF, run make floorplan-def"; exit 1; }
	python3 scripts/power_sources.py $(FLOORPLAN_DIR)/ste_top.def $(FEED_POINT_ARGS_$(LAYOUT))
