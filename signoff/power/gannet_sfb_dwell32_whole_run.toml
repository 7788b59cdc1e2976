# Release 3.0, its power taken over the whole workload run
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_dwell32.toml"]
name = "gannet_sfb_dwell32_whole_run"
