# Release 2.4, its power taken over the whole workload run
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_low_power.toml"]
name = "gannet_sfb_low_power_whole_run"
