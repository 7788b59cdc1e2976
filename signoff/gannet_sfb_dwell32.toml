# Gannet-SFB release 3.0 sign-off: 2.4's product with a hop plan of 32 dwells in two plan-table banks
include = ["signoff/gannet_sfb_dwell32.limits.toml", "signoff/parts/gannet_sfb_dwell32.toml"]

# Power at full load at most 2.4's goal, so that a 3.0 slice fits a supply and thermal budget drawn up for 2.4
# within the margin that 2.4's goal left (signoff/gannet_sfb_low_power.toml, runs/035_power_baseline.rst)
[[goal]]
figure = "power_mw"
max = 122.39
