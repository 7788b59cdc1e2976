# Release 3.0, its power taken at full load on its own workload, as its own configuration takes it
include = "signoff/gannet_sfb_dwell32.toml"
name = "gannet_sfb_dwell32_full_load"
