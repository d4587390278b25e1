rtl/models/ICGx2_ASAP7_75t_L.sv
rtl/ste_clock_gate.sv
rtl/sha_csa.sv
rtl/sha_round_constant.sv
rtl/sha_round.sv
rtl/sha_schedule.sv
rtl/sha_precompute.sv
rtl/sha_engine.sv
