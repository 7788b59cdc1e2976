# Gannet-SFB release 4.0 sign-off: 3.0's product at five taps, with six delay lines and nine SRAMs
include = ["signoff/gannet_sfb_five_taps.limits.toml", "signoff/parts/gannet_sfb_five_taps.toml"]

# Power at full load at most 2.3's figure in the same window (runs/035_power_baseline.rst), so that a five-tap
# slice fits the supply and thermal budget of a 2.1 to 2.3 slot
[[goal]]
figure = "power_mw"
max = 135.99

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

# 4.0's own outline, derived from its synthesis at 54% and 1.3:1 (doc/specification.rst, five-tap filter) and
# frozen at its first full pass: a die of 1723.68 um by 1334.34 um
[[goal]]
figure = "die_area_um2"
min = 2299975
max = 2299976
