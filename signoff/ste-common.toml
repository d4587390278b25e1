# Swellfish-STE design facts, shared by every layout and grade

design = "design.json"
patience = 2

# SRAMs, with the project's own models, since two of the kit's ship none and
# the other two OR their writes
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops become mux-scan flops after the floorplan, and the 17 chains are stitched after global placement. The RTL declares the scan ports and ties scan_out low."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Asynchronous reset pins, each brought into its own clock domain by a two-flop synchronizer that then resets the domain synchronously."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "Four-phase request and acknowledge of the register access between ring_clk and clk, each taken through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_ready"]
reason = "The core's ready flag, which the ring node takes through a two-flop synchronizer for the STATUS register and for its not-ready answers."

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.held_*"]
reason = "Access fields and response held stable by the sending side from before its request or acknowledge rises until the handshake ends, and loaded only behind the synchronized request or acknowledge."

# release 1.4 targets of area
[[goal]]
figure = "synth_cells"
max = 60000

[[goal]]
figure = "placed_cells"
max = 75000

# the release keeps 1.0's throughput, under the specification's 2,200
[[goal]]
figure = "engine_cycles_per_decision"
max = 2100

# outputs and inputs that the structure check may find idle
# Verdict bits that the interface specification fixes at 0
[[allow]]
what = "constant_output"
names = ["vd_data[38]", "vd_data[39]", "vd_data[40]", "vd_data[41]", "vd_data[42]", "vd_data[43]", "vd_data[44]", "vd_data[45]", "vd_data[46]", "vd_data[47]", "vd_data[48]", "vd_data[49]", "vd_data[50]", "vd_data[51]", "vd_data[52]", "vd_data[53]", "vd_data[54]", "vd_data[55]", "vd_data[56]", "vd_data[57]", "vd_data[58]", "vd_data[59]", "vd_data[60]", "vd_data[61]", "vd_data[62]", "vd_data[63]"]
reason = "the verdict word's bits 63:38 are 0 by the interface specification"

# Identity bits that the lookup never compares
[[allow]]
what = "unread_input"
names = ["ins_data[297]", "ins_data[298]", "ins_data[299]", "ins_data[300]", "ins_data[301]", "ins_data[302]", "ins_data[303]", "ins_data[304]", "ins_data[305]", "ins_data[306]", "ins_data[307]", "ins_data[308]", "ins_data[309]", "ins_data[310]", "ins_data[311]", "ins_data[312]", "ins_data[313]", "ins_data[314]", "ins_data[315]", "ins_data[316]", "ins_data[317]", "ins_data[318]", "ins_data[319]"]
reason = "identity bits 63:41 of an install are not compared or stored: bank, set and tag come from bits 39:0 and the replacement way from bit 40"

# faults of the project's own checks on the RTL
# SRAM clock gates: a data SRAM's gate stuck open, and a tag SRAM's gate
# enabled a cycle after its ce
[[fault]]
name = "sram_gate_stuck"
patch = "tests/sram_gates/gate_stuck.patch"
command = "env SRAM_GATES_RUNS=identity:3 SRAM_GATES_TABLE= SRAM_GATES_OUT=build/sram_gates_fault bash tools/sram_gates.sh"
says = "clock edge while ce is low"

[[fault]]
name = "sram_gate_late"
patch = "tests/sram_gates/gate_late.patch"
command = "env SRAM_GATES_RUNS=identity:3 SRAM_GATES_TABLE= SRAM_GATES_OUT=build/sram_gates_fault bash tools/sram_gates.sh"
says = "ce high without a clock edge"
