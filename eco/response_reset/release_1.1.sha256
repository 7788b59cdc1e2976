ef43c279c4eef5d5c740c4839d71e24f9384ef574322dc9069122a07e67f282b  build/gannet_sfb_saturated_response/final/gannet_sfb.def
