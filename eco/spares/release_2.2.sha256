62fde0c9ccd7039a2c851a1e3c3ca68313c05ca088f8464a4ce2de100d983454  build/gannet_sfb_spares/final/gannet_sfb.def
