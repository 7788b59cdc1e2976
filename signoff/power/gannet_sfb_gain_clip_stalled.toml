# Release 2.3 as released, its power taken over the traffic of the ring_stall run, in which the bench holds the DAC
# stream in mid-traffic while ring reads repeat
include = "signoff/gannet_sfb_gain_clip.toml"
name = "gannet_sfb_gain_clip_stalled"

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+case=ring_stall +cases=build/gannet_sfb_gain_clip/source/tests/cases +period_ns=6.4"
from_ns = "first_delivery_ns"
to_ns = "last_delivery_ns"
