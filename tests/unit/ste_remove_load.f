rtl/models/fakeram7_64x256.sv
rtl/models/fakeram7_128x64.sv
rtl/models/ICGx2_ASAP7_75t_L.sv
rtl/ste_sram_64x256.sv
rtl/ste_sram_128x64.sv
rtl/ste_sram_256x64.sv
rtl/ste_sram_256x128.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram_256x128.sv
rtl/ste_clock_gate.sv
rtl/sha_csa.sv
rtl/sha_precompute.sv
rtl/sha_round.sv
rtl/sha_round_constant.sv
rtl/sha_schedule.sv
rtl/sha_engine.sv
rtl/ste_aes_gf_inv.sv
rtl/ste_aes_sbox.sv
rtl/ste_aes_sbox_inv.sv
rtl/ste_aes_inv_key.sv
rtl/ste_aes_inv_lane.sv
rtl/ste_ticket_buffer.sv
rtl/ste_ticket_lane.sv
rtl/ste_regs.sv
rtl/ste_lookup.sv
rtl/ste_verdict_queue.sv
rtl/ste_hctx_store.sv
rtl/ste_sequencer.sv
rtl/ste_scheduler.sv
rtl/ste_ingest.sv
rtl/ste_core.sv
