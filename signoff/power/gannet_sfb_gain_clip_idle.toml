# Release 2.3 as released, its power taken in the workload's idle part: ring loads with the stream stopped, up to the
# first output sample
include = "signoff/gannet_sfb_gain_clip.toml"
name = "gannet_sfb_gain_clip_idle"

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0
to_ns = "first_delivery_ns"
