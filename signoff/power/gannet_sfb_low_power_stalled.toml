# Release 2.4, its power taken over the traffic of the ring_stall run, in which the bench holds the DAC
# stream in mid-traffic while ring reads repeat
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_low_power.toml"]
name = "gannet_sfb_low_power_stalled"

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+case=ring_stall +cases=build/gannet_sfb_low_power/source/tests/cases +period_ns=6.4"
from_ns = "first_delivery_ns"
to_ns = "last_delivery_ns"
