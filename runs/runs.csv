run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
first_layout_trial,c7374ab working tree with a stand-in primer,place,-425.4,-4285339.0,-5.2,0.097,,65491
full_rtl_placement,c7374ab working tree rtl sum 4fbdf300,place,-486.6,-9539083.5,-5.1,0.099,,82278
full_rtl_placement,c7374ab working tree rtl sum 85692c4d,place,-425.9,-4738608.6,-5.0,0.098,,85158
full_rtl_placement,c7374ab working tree rtl sum 0bc23505,place,-439.9,-5693739.2,-4.9,0.099,,88481
full_rtl_placement,c7374ab working tree rtl sum d9ee4bd7,place,-478.4,-5617649.2,-4.9,0.100,,88074
placement_0f3d54f,commit 0f3d54f,place,-362.4,-1589092.1,-5.2,0.098,,91489
scan_chain_ends,13a7cfa working tree with scan loops from the west pins,place,-216.1,-1250715.1,-8.4,0.098,,91483
placement_105dd7c,commit 105dd7c,place,-209.2,-763670.5,-9.1,0.099,,89665
placement_repair,4bb0afe with setup repair,place,-219.3,-471831.2,-9.1,,,
placement_repair,9c1da34 working tree with fence members,place,-88.0,-469461.7,-8.0,,,
placement_repair,9c1da34 working tree with SLVT repair,place,-109.1,-78126.5,-9.6,,,89031
placement_repair,9c1da34 working tree with bus wires held and high effort,place,-64.6,-149287.7,-9.6,,,89158
placement_repair,9c1da34 working tree with bus wires held,place,-63.9,-77775.2,-9.6,,,89035
first_routed_layout,9c1da34 inner west column 32.67 um from the outer,route,,,,0,995,
first_routed_layout,9c1da34 clock wires priced on M5 (timed without wires),route,31.4,0.0,-97.6,0,0,
first_routed_layout,9c1da34 with extraction rules in the estimates,place,-22.8,-140.6,-9.9,,,88845
first_routed_layout,9c1da34 with extraction rules in the estimates (timed without wires),route,25.3,0.0,-39.1,0,0,
first_routed_layout,9c1da34 with the final flow,cts,-8.1,-10.2,7.7,,,89988
first_routed_layout,9c1da34 with the final flow,grt,-1.0,-1.0,13.9,0,,
first_routed_layout,9c1da34 with the final flow (extracted wires from SPEF),final,0.1,0.0,16.3,0,0,
fast_corner_hold,0e00c91 on RTL 9c1da34 (both corners),final,0.1,0.0,3.0,0,0,90087
first_whole_signoff,0e00c91 final layout timed by sign-off (SS setup; hold worst of FF SS TT),final,3.1,0.0,10.0,,0,90087
scan_enable_tree,d3ced21 on RTL 9c1da34 (SS setup; hold at both corners),final,1.7,0.0,3.0,0,0,90090
group_signoff,scan_enable_tree layout timed by sign-off (SS setup; FF hold),final,5.4,0.0,-3.0,,0,90090
hold_margin_10,c884cae on RTL 9c1da34 (SS setup; hold at both corners),final,1.7,0.0,10.1,0,0,90138
hold_margin_10_signoff,c884cae layout timed by sign-off (SS setup; FF hold),final,5.4,0.0,0.3,,0,90138
ir_columns,d8e793c on RTL 9c1da34 (SS setup; hold at both corners),final,0.3,0.0,10.0,67,0,90004
ir_columns_signoff,ir_columns layout timed by sign-off (SS setup; FF hold),final,4.2,0.0,-3.4,,0,90004
port_nets_held,trial of the flow of d3ab03a with port nets held and a 25 ps hold margin on scan hops (not adopted; SLVT 27.0%),final,3.1,0.0,10.1,,0,
open_extraction,06385b3 on RTL 9c1da34 (SS setup; hold at both corners; open extraction),final,3.2,0.0,9.5,53,0,90111
open_extraction_signoff,open_extraction layout timed by sign-off (SS setup; FF hold),final,3.5,0.0,9.7,,0,90111
timing_audit_by_mode,ab7cd66 (open_extraction layout rebuilt; clocks sdc constrained exceptions one process a mode; no flow figures),final,,,,,,90111
control_fixes_fence8,e5dc862 RTL with 8 um bus fences (stopped in the last hold pass: DPL-0038),final,,,,,,
control_fixes_fence10,e5dc862 RTL with 10 um bus fences (superseded by the primer change),final,,,,,,
control_fixes,b716bf5 RTL with the flow of 320c59d (SS setup; hold at both corners; open extraction),final,3.7,0.0,9.8,7,0,90242
control_fixes_signoff,control_fixes layout timed by sign-off (SS setup; FF hold; functional mode),final,3.8,0.0,9.6,,0,90242
control_fixes_eco_revision,second revision on the control_fixes layout (flow reports; open extraction),final,3.7,0.0,9.8,,0,
control_fixes_groups,control_fixes layout signed off group by group (SS setup; FF hold; functional mode; sign-off),final,3.8,0.0,9.6,,0,90242
control_fixes_groups_eco,second revision signed off group by group (SS setup; FF hold; functional mode; sign-off),final,3.8,0.0,9.6,,0,
