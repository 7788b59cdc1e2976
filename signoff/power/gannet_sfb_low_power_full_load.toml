# Release 2.4, its power taken at full load, as its own configuration takes it
include = "signoff/gannet_sfb_low_power.toml"
name = "gannet_sfb_low_power_full_load"
