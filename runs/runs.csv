run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
first_layout_trial,c7374ab working tree with a stand-in primer,place,-425.4,-4285339.0,-5.2,0.097,,65491
full_rtl_placement,c7374ab working tree rtl sum 4fbdf300,place,-486.6,-9539083.5,-5.1,0.099,,82278
full_rtl_placement,c7374ab working tree rtl sum 85692c4d,place,-425.9,-4738608.6,-5.0,0.098,,85158
full_rtl_placement,c7374ab working tree rtl sum 0bc23505,place,-439.9,-5693739.2,-4.9,0.099,,88481
full_rtl_placement,c7374ab working tree rtl sum d9ee4bd7,place,-478.4,-5617649.2,-4.9,0.100,,88074
placement_0f3d54f,commit 0f3d54f,place,-362.4,-1589092.1,-5.2,0.098,,91489
scan_chain_ends,13a7cfa working tree with scan loops from the west pins,place,-216.1,-1250715.1,-8.4,0.098,,91483
placement_105dd7c,commit 105dd7c,place,-209.2,-763670.5,-9.1,0.099,,89665
