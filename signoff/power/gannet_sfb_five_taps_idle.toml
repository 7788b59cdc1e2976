# Release 4.0, its power taken in the workload's idle part: ring loads with the stream stopped, up to the first
# output sample
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_five_taps.toml"]
name = "gannet_sfb_five_taps_idle"

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0
to_ns = "first_delivery_ns"
