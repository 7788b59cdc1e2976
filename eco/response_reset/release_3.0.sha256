83e736b209f40fc49c31c6c897f8e59844ec15ce99c618e5dc219c35bebe1565  build/gannet_sfb_dwell32_response/final/gannet_sfb.def
