# The 2.4 baseline, its power taken at full load: the workload from its first output sample to its last
include = ["signoff/gannet_sfb_low_power.limits.toml", "signoff/parts/gannet_sfb_low_power_baseline.toml"]
name = "gannet_sfb_low_power_baseline_full_load"
