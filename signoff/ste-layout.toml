# Swellfish-STE layout of release 1.4, which both speed grades judge

[files]
synth = "build/ste/synth/ste_top.v"
def = "build/ste/final/ste_top.def"
gds = "build/ste/final/ste_top.gds"

# fault of the project's own floorplan check on this layout
[[fault]]
name = "sram_turned_away"
build = "python3 tests/faults/flip_macro.py build/ste/place/ste_top.def build/ste/place/ste_top.def"
command = "python3 scripts/check_floorplan.py --def build/ste/place/ste_top.def --netlist build/ste/place/ste_top.v --config flow/config.mk"
says = "faces its pins"
needs = ["build/ste/place/ste_top.def", "build/ste/place/ste_top.v"]

# power
# The chip feeds each supply on every one of its M9 straps at points 50 um
# apart along the strap, the first 25 um from the south edge, as the
# integration notes state. The points below are written by make feed-points
# from the floorplan.
[power]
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
