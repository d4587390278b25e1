# Swellfish-STE IR drop of the compact derivative with every SRAM active
#
# As signoff/ste-952mhz-ir.toml, on the derivative's layout and feed points.
# The name stays the derivative's, which the included file sets.
# Run: make ir-all-active LAYOUT=ste-compact

include = ["signoff/ste-compact.toml"]

# Estimates for an active macro (mW): the requirements' figures at 850 MHz,
# scaled with the clock to 952 MHz
[power.macro_mw]
fakeram_256x128 = 2.24
fakeram7_64x256 = 2.24
fakeram_256x64 = 1.12
fakeram7_128x64 = 1.12
