# Release 3.0, its power taken at full load on 2.4's workload, which stays in dwells 0 to 15, beside 2.4's figure
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_dwell32.toml"]
name = "gannet_sfb_dwell32_full_load_2_4"

[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+case=workload +cases=build/gannet_sfb_low_power/source/tests/cases"
from_ns = "first_delivery_ns"
to_ns = "last_delivery_ns"
