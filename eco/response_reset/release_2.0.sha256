d09980e922ffbb07fadc90b7643c53168b92a95ea8083faf5c5521e28b7c185d  build/gannet_sfb_four_taps_response/final/gannet_sfb.def
