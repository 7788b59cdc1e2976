# The 2.4 baseline, its power taken over the whole workload run
include = ["signoff/gannet_sfb_four_taps_156.limits.toml", "signoff/parts/gannet_sfb_low_power_baseline.toml"]
name = "gannet_sfb_low_power_baseline_whole_run"
