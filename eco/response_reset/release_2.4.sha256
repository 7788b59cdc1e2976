6c6ee9f57dc446155e9984934de14d8a5fc8e2f227bd34768bb95de0e456485a  build/gannet_sfb_low_power_response/final/gannet_sfb.def
