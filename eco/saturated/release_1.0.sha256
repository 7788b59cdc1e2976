459a9421681f54de9577c0561e2c96a4e264415d9f23ca9544228ce43c63a282  build/gannet_sfb/final/gannet_sfb.def
