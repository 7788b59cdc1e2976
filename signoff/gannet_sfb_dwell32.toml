# Gannet-SFB release 3.0 sign-off: 2.4's product with a hop plan of 32 dwells in two plan-table banks
include = ["signoff/gannet_sfb_dwell32.limits.toml", "signoff/parts/gannet_sfb_dwell32.toml"]

# Power at full load at most 2.4's goal, so that a 3.0 slice fits a supply and thermal budget drawn up for 2.4
# within the margin that 2.4's goal left (signoff/gannet_sfb_low_power.toml, runs/035_power_baseline.rst)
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

# 3.0's own outline, derived from its synthesis at 54% and 1.3:1 (doc/specification.rst, 32-dwell plan) and frozen
# at its first full pass: a die of 1662.24 um by 1288.98 um
[[goal]]
figure = "die_area_um2"
min = 2142594
max = 2142595
