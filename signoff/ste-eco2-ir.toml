# Swellfish-STE release 1.3 IR drop with every SRAM active
#
# The same estimates as signoff/ste-ir.toml, on the ECO layout. The name
# stays the ECO's, which the included file sets.
# Run: signoff run signoff/ste-eco2-ir.toml --only power,ir --out build/signoff/ste-eco2-ir

include = ["signoff/ste-eco2.toml"]

# requirements' estimates for an active macro (mW)
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0
fakeram_256x64 = 1.0
fakeram7_128x64 = 1.0
