rtl/ste_sync2.sv
rtl/ste_reset_sync.sv
rtl/ste_ring_node.sv
rtl/ste_ring_cdc.sv
rtl/ste_regs.sv
