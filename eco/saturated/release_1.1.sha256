c738165d64fe87969ab2f4a1dd04d02ff19eaecddeeb62a508abb8462e6e2392  build/gannet_sfb_saturated/final/gannet_sfb.def
