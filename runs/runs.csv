run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow-placed,detailed placement,-0.332,-4.280,,,,2068516
flow-channels-cts,global route (120 um channels),,,,726,,
flow-channels-cts,clock tree (200 um channels),0.103,0.000,0.041,,,2186323
flow-routed,global route,-0.232,-1.563,0.035,0,,
flow-routed,final (flow extraction),0.484,0.000,-0.243,0,0,2199701
signoff-base,sign-off (slow setup / fast hold),-0.329,-3.063,-0.050,0,0,2199700
eco,ECO on the routed base (sign-off),-0.172,-1.252,0.015,0,0,2204510
