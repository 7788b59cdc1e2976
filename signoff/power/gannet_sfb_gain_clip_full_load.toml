# Release 2.3 as released, its power taken at full load: the workload from its first output sample to its last
include = "signoff/gannet_sfb_gain_clip.toml"
name = "gannet_sfb_gain_clip_full_load"

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "first_delivery_ns"
to_ns = "last_delivery_ns"
