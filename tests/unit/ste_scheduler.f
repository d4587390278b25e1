rtl/models/ICGx2_ASAP7_75t_L.sv
rtl/ste_clock_gate.sv
rtl/ste_scheduler.sv
