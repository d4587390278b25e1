rtl/models/fakeram7_64x256.sv
rtl/models/ICGx2_ASAP7_75t_L.sv
rtl/ste_sram_64x256.sv
rtl/ste_clock_gate.sv
rtl/ste_aes_gf_inv.sv
rtl/ste_aes_sbox.sv
rtl/ste_aes_sbox_inv.sv
rtl/ste_aes_inv_key.sv
rtl/ste_aes_inv_lane.sv
rtl/ste_ticket_buffer.sv
rtl/ste_ticket_lane.sv
