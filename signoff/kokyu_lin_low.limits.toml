# The 4.8 GS/s grade at lower power: every limit and goal of the grade, with its power at the
# workload bounded. Power is judged on the whole of the bench's workload run, in func at the
# typical corner, as for every earlier release, so that the figures compare.

include = "signoff/kokyu_lin_fast.limits.toml"

[power]
workload = "test=workload"
mode = "func"
corner = "TT"

# GOALS
# Release 1.4 takes 66.6 mW at this workload, 37.2 mW of it in standard cells. The SRAMs' part
# rests on their typical-only view, so the standard cells have a bound of their own.

[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 36.0

# The whole run, 20,425 ns in release 1.4: no shorter window.
[[goal]]
figure = "workload_ns"
min = 20000.0
