# Swellfish-STE sign-off of the release 1.4 layout, 850 MHz grade

include = ["signoff/ste.limits.toml", "signoff/ste-common.toml", "signoff/ste-layout.toml"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/ste_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_shift.sdc"]

# power at this grade's period keeps the target of release 1.2
[[goal]]
figure = "power_mw"
max = 35

[power]
workload = "+test=workload +seed=1"
