fe6d59812f7d923724bd96d2b3fe71426fa103b7d798b4e38f859a30a51225be  build/gannet_sfb_four_taps_156_response/final/gannet_sfb.def
