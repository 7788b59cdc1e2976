# Release 4.0, its power taken over the whole workload run
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_five_taps.toml"]
name = "gannet_sfb_five_taps_whole_run"
