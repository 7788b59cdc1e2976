4206bb861b45d43fdd36471c78589d3410801f55078b5a7f34450b9fa3772e6e  build/gannet_sfb_spares_response/final/gannet_sfb.def
