5134181c25dfee470c6992062a36fc26538ea2cbeb66f7b8a8397e2d5ec3ac64  build/gannet_sfb_gain_clip/final/gannet_sfb.def
