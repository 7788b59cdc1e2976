cf412a265fc621b7692d7b1c1b719b744c0f27e1c482f8cd9e93c0aded85e027  build/gannet_sfb_gain_clip_response/final/gannet_sfb.def
