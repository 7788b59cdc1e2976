# Release 2.3 as released, its power taken over the whole workload run
include = "signoff/gannet_sfb_gain_clip.toml"
name = "gannet_sfb_gain_clip_whole_run"
