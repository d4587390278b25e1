# Swellfish-STE settings of the 952 MHz speed grade, for any layout built at it

# modes
[[mode]]
name = "func"
sdc = ["constraints/ste_func_952mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_shift.sdc"]

# release 1.4 target of power at this grade's period
[[goal]]
figure = "power_mw"
max = 36

# Run the workload at this grade's period. The bench's clock is 1.176 ns
# unless +period_ns sets it.
[power]
workload = "+test=workload +seed=1 +period_ns=1.050"
