89a4e793d5f9b85c3a102cb1658b091f0b96606cff6072cd669a3a3dc90122f4  build/gannet_sfb_gain_clip/final/gannet_sfb.def
