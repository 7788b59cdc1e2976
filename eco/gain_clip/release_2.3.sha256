edc2f69cdc72b3aa0139403999cee76182bae455190d1515336d2bf0e1f5e08d  build/gannet_sfb_gain_clip/final/gannet_sfb.def
