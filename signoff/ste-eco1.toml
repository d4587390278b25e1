# Swellfish-STE release 1.1 sign-off: the identity remove, as an ECO on the
# routed release 1.0 layout

include = "signoff/ste.limits.toml"
name = "ste-eco1"
design = "build/eco1/design.json"
patience = 2

# The layout to judge; -D final=FOLDER judges a trial layout
[vars]
final = "build/eco1/final"

[files]
synth = "build/eco1/synth/ste_top.v"
def = "$final/ste_top.def"
gds = "$final/ste_top.gds"

# The start is the 1.0 final layout. The except list names the flops that
# the change adds to the clock tree and the gates of the changed cones that
# the layout step removes. scripts/eco_frozen.py writes it from the layout
# step's report, and the step fails where the two differ.
[frozen]
start = "build/ste/final/ste_top.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core.u_regs.remove_identity*",
  "u_core.u_regs.remove_valid*",
  "u_core.u_lookup.remove_*",
  "u_core.u_lookup.install_remove*",
  "u_core.u_ingest.remove_clear*",
  "_068317_",
  "_068858_",
  "_068862_",
  "_076111_",
  "_076112_",
  "_078306_",
  "_078308_",
  "_078309_",
  "_078747_",
  "_078748_",
  "_078749_",
  "_078750_",
  "_078751_",
  "_078761_",
  "_079294_",
  "_079297_",
  "_083549_",
  "_083881_",
  "_084023_",
  "_084554_",
  "_084587_",
  "_084588_",
  "_084589_",
  "_084590_",
  "_084592_",
  "_084593_",
  "_084594_",
  "_085445_",
  "_085457_",
  "_085458_",
  "_085459_",
  "_085460_",
  "_085461_",
  "_085551_",
  "_085552_",
  "_085553_",
  "_085554_",
  "_085555_",
  "_085556_",
  "_085557_",
  "_085558_",
  "_085559_",
  "_085560_",
  "_085561_",
  "_085562_",
  "_085563_",
  "_085564_",
  "_085565_",
  "_085566_",
  "_085567_",
  "_085568_",
  "_085569_",
  "_085570_",
  "_085571_",
  "_085572_",
  "_085574_",
  "_085663_",
  "_085664_",
  "_085665_",
  "_085666_",
  "_085667_",
  "_085668_",
  "_085669_",
  "_085670_",
  "_085671_",
  "_085672_",
  "_085673_",
  "_085674_",
  "_085675_",
  "_085676_",
  "_085677_",
  "_088377_",
  "_088378_",
  "_088502_",
  "_090058_",
  "_090194_",
  "_090195_",
  "_090196_",
  "_101003_",
  "_101004_",
  "_101005_",
  "_101006_",
  "_101007_",
  "_101008_",
  "_101009_",
  "_101010_",
  "_101011_",
  "_101012_",
  "_101013_",
  "_101014_",
  "_101015_",
  "_101115_",
  "_101116_",
  "_101117_",
  "_101118_",
  "_101119_",
  "_101120_",
  "_101121_",
  "_101122_",
  "_101123_",
  "_101124_",
  "_101125_",
  "_101126_",
  "_101127_",
  "_101128_",
  "_101129_",
  "_101130_",
  "_101131_",
  "_101132_",
  "_101133_",
  "_102658_",
  "_103880_",
  "_103881_",
  "_103882_",
  "_103883_",
  "_103884_",
  "_103885_",
  "_103886_",
  "_103887_",
  "_103888_",
  "_103889_",
  "_103890_",
  "_103891_",
  "_103892_",
  "_103893_",
  "_103894_",
  "_103895_",
  "_103903_",
  "_103904_",
  "_103905_",
  "_103906_",
  "_103907_",
  "_103908_",
  "_103909_",
  "_103910_",
  "_103911_",
  "_103912_",
  "_103913_",
  "_103914_",
  "_103915_",
  "_103916_",
  "_103917_",
  "_103918_",
  "load_slew11909",
  "load_slew11910",
  "load_slew11912",
  "load_slew11913",
  "load_slew11914",
  "load_slew11915",
  "load_slew11916",
  "load_slew11917",
  "load_slew12064",
  "load_slew12065",
  "rebuffer10313",
  "rebuffer10314",
  "rebuffer10315",
  "rebuffer10317",
  "rebuffer10318",
  "rebuffer10319",
  "rebuffer10320",
  "rebuffer10321",
  "rebuffer10322",
  "rebuffer10323",
  "rebuffer10325",
  "rebuffer10326",
  "rebuffer10327",
  "rebuffer10328",
  "rebuffer10329",
  "rebuffer10330",
  "rebuffer10331",
  "rebuffer10332",
  "rebuffer10333",
  "rebuffer10334",
  "rebuffer10980",
  "rebuffer15390",
  "rebuffer15471",
  "rebuffer15472",
  "rebuffer15527",
  "rebuffer15657",
  "rebuffer15658",
  "rebuffer15679",
  "rebuffer15680",
  "rebuffer15813",
  "rebuffer15814",
  "rebuffer15839",
  "rebuffer1852",
  "rebuffer1919",
  "rebuffer1921",
  "rebuffer1923",
  "rebuffer1924",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer1934",
  "rebuffer1935",
  "rebuffer1936",
  "rebuffer1938",
  "rebuffer1944",
  "rebuffer1945",
  "rebuffer1953",
  "rebuffer1954",
  "rebuffer1957",
  "rebuffer1959",
  "rebuffer1961",
  "rebuffer1962",
  "rebuffer1963",
  "rebuffer1964",
  "rebuffer1965",
  "rebuffer1967",
  "rebuffer1968",
  "rebuffer2400",
  "rebuffer2401",
  "rebuffer4306",
  "rebuffer4307",
  "rebuffer5319",
  "rebuffer5412",
  "rebuffer5413",
  "rebuffer5930",
  "remap16535",
  "remap16536",
]
reason = "the added flops join the clock tree at their nearest leaves, and the gates that drove only changed ends are removed"

# goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ste_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_shift.sdc"]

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

# power
# The chip feeds each supply on every one of its M9 straps at points 50 um
# apart along the strap, the first 25 um from the south edge, as the
# integration notes state. The points below are written by
# scripts/power_sources.py from the placed layout.
[power]
workload = "+test=workload +seed=1"
sources.VDD = [
  ["M9", 17.16, 25], ["M9", 37.16, 25], ["M9", 57.16, 25], ["M9", 77.16, 25],
  ["M9", 97.16, 25], ["M9", 117.16, 25], ["M9", 137.16, 25], ["M9", 157.16, 25],
  ["M9", 177.16, 25], ["M9", 197.16, 25], ["M9", 17.16, 75], ["M9", 37.16, 75],
  ["M9", 57.16, 75], ["M9", 77.16, 75], ["M9", 97.16, 75], ["M9", 117.16, 75],
  ["M9", 137.16, 75], ["M9", 157.16, 75], ["M9", 177.16, 75], ["M9", 197.16, 75],
  ["M9", 17.16, 125], ["M9", 37.16, 125], ["M9", 57.16, 125], ["M9", 77.16, 125],
  ["M9", 97.16, 125], ["M9", 117.16, 125], ["M9", 137.16, 125], ["M9", 157.16, 125],
  ["M9", 177.16, 125], ["M9", 197.16, 125], ["M9", 17.16, 175], ["M9", 37.16, 175],
  ["M9", 57.16, 175], ["M9", 77.16, 175], ["M9", 97.16, 175], ["M9", 117.16, 175],
  ["M9", 137.16, 175], ["M9", 157.16, 175], ["M9", 177.16, 175], ["M9", 197.16, 175],
  ["M9", 17.16, 225], ["M9", 37.16, 225], ["M9", 57.16, 225], ["M9", 77.16, 225],
  ["M9", 97.16, 225], ["M9", 117.16, 225], ["M9", 137.16, 225], ["M9", 157.16, 225],
  ["M9", 177.16, 225], ["M9", 197.16, 225], ["M9", 17.16, 275], ["M9", 37.16, 275],
  ["M9", 57.16, 275], ["M9", 77.16, 275], ["M9", 97.16, 275], ["M9", 117.16, 275],
  ["M9", 137.16, 275], ["M9", 157.16, 275], ["M9", 177.16, 275], ["M9", 197.16, 275],
  ["M9", 17.16, 325], ["M9", 37.16, 325], ["M9", 57.16, 325], ["M9", 77.16, 325],
  ["M9", 97.16, 325], ["M9", 117.16, 325], ["M9", 137.16, 325], ["M9", 157.16, 325],
  ["M9", 177.16, 325], ["M9", 197.16, 325],
]
sources.VSS = [
  ["M9", 7.16, 25], ["M9", 27.16, 25], ["M9", 47.16, 25], ["M9", 67.16, 25],
  ["M9", 87.16, 25], ["M9", 107.16, 25], ["M9", 127.16, 25], ["M9", 147.16, 25],
  ["M9", 167.16, 25], ["M9", 187.16, 25], ["M9", 207.16, 25], ["M9", 7.16, 75],
  ["M9", 27.16, 75], ["M9", 47.16, 75], ["M9", 67.16, 75], ["M9", 87.16, 75],
  ["M9", 107.16, 75], ["M9", 127.16, 75], ["M9", 147.16, 75], ["M9", 167.16, 75],
  ["M9", 187.16, 75], ["M9", 207.16, 75], ["M9", 7.16, 125], ["M9", 27.16, 125],
  ["M9", 47.16, 125], ["M9", 67.16, 125], ["M9", 87.16, 125], ["M9", 107.16, 125],
  ["M9", 127.16, 125], ["M9", 147.16, 125], ["M9", 167.16, 125], ["M9", 187.16, 125],
  ["M9", 207.16, 125], ["M9", 7.16, 175], ["M9", 27.16, 175], ["M9", 47.16, 175],
  ["M9", 67.16, 175], ["M9", 87.16, 175], ["M9", 107.16, 175], ["M9", 127.16, 175],
  ["M9", 147.16, 175], ["M9", 167.16, 175], ["M9", 187.16, 175], ["M9", 207.16, 175],
  ["M9", 7.16, 225], ["M9", 27.16, 225], ["M9", 47.16, 225], ["M9", 67.16, 225],
  ["M9", 87.16, 225], ["M9", 107.16, 225], ["M9", 127.16, 225], ["M9", 147.16, 225],
  ["M9", 167.16, 225], ["M9", 187.16, 225], ["M9", 207.16, 225], ["M9", 7.16, 275],
  ["M9", 27.16, 275], ["M9", 47.16, 275], ["M9", 67.16, 275], ["M9", 87.16, 275],
  ["M9", 107.16, 275], ["M9", 127.16, 275], ["M9", 147.16, 275], ["M9", 167.16, 275],
  ["M9", 187.16, 275], ["M9", 207.16, 275], ["M9", 7.16, 325], ["M9", 27.16, 325],
  ["M9", 47.16, 325], ["M9", 67.16, 325], ["M9", 87.16, 325], ["M9", 107.16, 325],
  ["M9", 127.16, 325], ["M9", 147.16, 325], ["M9", 167.16, 325], ["M9", 187.16, 325],
  ["M9", 207.16, 325],
]
