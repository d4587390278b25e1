# Own checks that run in Poppy

ifndef OWN_POPPY_CHECKS
OWN_POPPY_CHECKS = 1

# Four-state reset simulation of the RTL, seeds 1 to 3
own-reset-x:
	bash tools/reset_xprop.sh

# A ring_out_valid with no reset must fail it
own-fault-reset-x:
	@mkdir -p $(OWN_FAULTS)
	bash tests/faults/reset_x_ring_valid.sh $(OWN_FAULTS)/reset_x_rtl
	$(call expect_failure,reset_x,env RESET_X_OUT=$(OWN_FAULTS)/reset_x_run \
	  RESET_X_FILES=$(OWN_FAULTS)/reset_x_rtl/files.f RESET_X_SEEDS=1 bash tools/reset_xprop.sh,RESET X FAIL)

endif
