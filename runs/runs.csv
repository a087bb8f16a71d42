run,date,state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01,2026-12-22,6b8bff6 with the uncommitted RTL of 19:59,place,-0.282,-11.200,0.151,0.0998,,4355209,94757
r02,2026-12-22,b4ec367 with the scan_mode case in the flow constraints,place,-0.139,-1.633,0.169,0.0994,,4381403,91145
