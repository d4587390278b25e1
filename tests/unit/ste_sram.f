rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram7_128x64.sv
rtl/ste_sram_64x256.sv
rtl/ste_sram_256x128.sv
rtl/ste_sram_256x64.sv
rtl/ste_sram_128x64.sv
rtl/models/ICGx2_ASAP7_75t_L.sv
rtl/ste_clock_gate.sv
