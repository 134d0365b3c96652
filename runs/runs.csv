run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,note
r01_first_synthesis,2026-12-25,e9eb17e,synthesis,0.002,0.000,,,,12531,58840,first whole synthesis at SS; slack by the synthesis layout estimate; ideal-clock slack -0.171
r02_first_placement,2026-12-25,2df225e,global route,0.021,0.000,-0.006,1,,13457,61262,placed at 54.9% with scan flops; setup 0.042 after placement; hold before repair
