# Gannet-SFB release 2.4 sign-off: the 156.25 MHz product laid out anew for power, a drop-in for 2.1 to 2.3
include = ["signoff/gannet_sfb_low_power.limits.toml", "signoff/parts/gannet_sfb_low_power.toml"]

# Power at full load at most 90% of release 2.3's in the same window: 2.3's final netlist read 135.99 mW with its
# configuration as released and this window added (runs/035_power_baseline.rst)
[[goal]]
figure = "power_mw"
max = 122.39

# The ECO adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
