da6b892e26ac16e36cd3824a63e0668ceb145214c5992de035ab2d3287eae2fb  build/gannet_sfb_five_taps_response/final/gannet_sfb.def
