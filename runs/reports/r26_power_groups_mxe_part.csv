group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,1.8349,0.3068,0.0014,2.1431
clock gates,64,0.0408,0.0130,0.0001,0.0539
clock tree,387,0.4469,0.5837,0.0002,1.0308
hold buffers,718,0.1429,0.0302,0.0001,0.1732
buffers,5856,0.1395,0.5664,0.0011,0.7070
logic,13746,0.7509,0.7707,0.0032,1.5248
macros,9,0.9091,0.0262,1.1601,2.0954
fill and taps,179016,,,,
total,204264,4.2650,2.2970,1.1662,7.7281
