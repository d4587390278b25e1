# Swellfish-STE sign-off of the release 1.4 layout, 952 MHz grade

include = ["signoff/ste-952mhz.limits.toml", "signoff/ste-common.toml", "signoff/ste-layout.toml",
  "signoff/ste-952mhz-grade.toml"]
name = "ste-952mhz"
