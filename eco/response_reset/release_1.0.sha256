433ede490431e58ff9018e77fdaa654b3a27fac827b7a832c7d19581bac409d0  build/gannet_sfb_response/final/gannet_sfb.def
