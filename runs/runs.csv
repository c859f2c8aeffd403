run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow-placed,detailed placement,-0.332,-4.280,,,,2068516
