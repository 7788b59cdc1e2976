# Release 4.0, its power taken at full load on its own workload, as its own configuration takes it
include = "signoff/gannet_sfb_five_taps.toml"
name = "gannet_sfb_five_taps_full_load"
