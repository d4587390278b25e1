# Swellfish-STE sign-off of the compact derivative, 952 MHz grade

include = ["signoff/ste-compact.limits.toml", "signoff/ste-common.toml", "signoff/ste-compact-layout.toml",
  "signoff/ste-952mhz-grade.toml"]
name = "ste-compact"
