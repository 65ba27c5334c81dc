group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,6.9297,0.9759,0.0149,7.9205
clock gates,23,0.0242,0.0397,0.0001,0.0640
clock tree,462,1.3023,1.6591,0.0002,2.9616
hold buffers,1948,0.2973,0.1654,0.0001,0.4627
buffers,10090,1.3942,3.8352,0.0026,5.2320
logic,3929,0.5453,0.5540,0.0013,1.1007
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,460889,,,,
total,482809,10.4931,7.2293,0.0191,17.7415
