# Swellfish-STE layout of the compact derivative

[files]
synth = "build/ste/synth/ste_top.v"
def = "build/ste-compact/final/ste_top.def"
gds = "build/ste-compact/final/ste_top.gds"

# fault of the project's own floorplan check on this layout
[[fault]]
name = "sram_turned_away"
build = "python3 tests/faults/flip_macro.py build/ste-compact/place/ste_top.def build/ste-compact/place/ste_top.def"
command = "python3 scripts/check_floorplan.py --def build/ste-compact/place/ste_top.def --netlist build/ste-compact/place/ste_top.v --config flow/config.mk flow/compact/config.mk --utilization 60.5 65.5"
says = "faces its pins"
needs = ["build/ste-compact/place/ste_top.def", "build/ste-compact/place/ste_top.v"]

# power
# The next part feeds each supply on every one of its M9 straps at points
# 50 um apart along the strap, from 10 um above the south edge to 10 um below
# the north edge, as the integration notes state. The points below are
# written by make feed-points LAYOUT=ste-compact from the floorplan.
[power]
sources.VDD = [
  ["M9", 17.16, 10], ["M9", 37.16, 10], ["M9", 57.16, 10], ["M9", 77.16, 10],
  ["M9", 97.16, 10], ["M9", 117.16, 10], ["M9", 137.16, 10], ["M9", 157.16, 10],
  ["M9", 177.16, 10], ["M9", 197.16, 10], ["M9", 17.16, 60], ["M9", 37.16, 60],
  ["M9", 57.16, 60], ["M9", 77.16, 60], ["M9", 97.16, 60], ["M9", 117.16, 60],
  ["M9", 137.16, 60], ["M9", 157.16, 60], ["M9", 177.16, 60], ["M9", 197.16, 60],
  ["M9", 17.16, 110], ["M9", 37.16, 110], ["M9", 57.16, 110], ["M9", 77.16, 110],
  ["M9", 97.16, 110], ["M9", 117.16, 110], ["M9", 137.16, 110], ["M9", 157.16, 110],
  ["M9", 177.16, 110], ["M9", 197.16, 110], ["M9", 17.16, 160], ["M9", 37.16, 160],
  ["M9", 57.16, 160], ["M9", 77.16, 160], ["M9", 97.16, 160], ["M9", 117.16, 160],
  ["M9", 137.16, 160], ["M9", 157.16, 160], ["M9", 177.16, 160], ["M9", 197.16, 160],
  ["M9", 17.16, 210], ["M9", 37.16, 210], ["M9", 57.16, 210], ["M9", 77.16, 210],
  ["M9", 97.16, 210], ["M9", 117.16, 210], ["M9", 137.16, 210], ["M9", 157.16, 210],
  ["M9", 177.16, 210], ["M9", 197.16, 210], ["M9", 17.16, 260], ["M9", 37.16, 260],
  ["M9", 57.16, 260], ["M9", 77.16, 260], ["M9", 97.16, 260], ["M9", 117.16, 260],
  ["M9", 137.16, 260], ["M9", 157.16, 260], ["M9", 177.16, 260], ["M9", 197.16, 260],
  ["M9", 17.16, 310], ["M9", 37.16, 310], ["M9", 57.16, 310], ["M9", 77.16, 310],
  ["M9", 97.16, 310], ["M9", 117.16, 310], ["M9", 137.16, 310], ["M9", 157.16, 310],
  ["M9", 177.16, 310], ["M9", 197.16, 310],
]
sources.VSS = [
  ["M9", 7.16, 10], ["M9", 27.16, 10], ["M9", 47.16, 10], ["M9", 67.16, 10],
  ["M9", 87.16, 10], ["M9", 107.16, 10], ["M9", 127.16, 10], ["M9", 147.16, 10],
  ["M9", 167.16, 10], ["M9", 187.16, 10], ["M9", 7.16, 60], ["M9", 27.16, 60],
  ["M9", 47.16, 60], ["M9", 67.16, 60], ["M9", 87.16, 60], ["M9", 107.16, 60],
  ["M9", 127.16, 60], ["M9", 147.16, 60], ["M9", 167.16, 60], ["M9", 187.16, 60],
  ["M9", 7.16, 110], ["M9", 27.16, 110], ["M9", 47.16, 110], ["M9", 67.16, 110],
  ["M9", 87.16, 110], ["M9", 107.16, 110], ["M9", 127.16, 110], ["M9", 147.16, 110],
  ["M9", 167.16, 110], ["M9", 187.16, 110], ["M9", 7.16, 160], ["M9", 27.16, 160],
  ["M9", 47.16, 160], ["M9", 67.16, 160], ["M9", 87.16, 160], ["M9", 107.16, 160],
  ["M9", 127.16, 160], ["M9", 147.16, 160], ["M9", 167.16, 160], ["M9", 187.16, 160],
  ["M9", 7.16, 210], ["M9", 27.16, 210], ["M9", 47.16, 210], ["M9", 67.16, 210],
  ["M9", 87.16, 210], ["M9", 107.16, 210], ["M9", 127.16, 210], ["M9", 147.16, 210],
  ["M9", 167.16, 210], ["M9", 187.16, 210], ["M9", 7.16, 260], ["M9", 27.16, 260],
  ["M9", 47.16, 260], ["M9", 67.16, 260], ["M9", 87.16, 260], ["M9", 107.16, 260],
  ["M9", 127.16, 260], ["M9", 147.16, 260], ["M9", 167.16, 260], ["M9", 187.16, 260],
  ["M9", 7.16, 310], ["M9", 27.16, 310], ["M9", 47.16, 310], ["M9", 67.16, 310],
  ["M9", 87.16, 310], ["M9", 107.16, 310], ["M9", 127.16, 310], ["M9", 147.16, 310],
  ["M9", 167.16, 310], ["M9", 187.16, 310],
]
