group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,2.2684,0.3641,0.0125,2.6451
clock gates,64,0.0479,0.0148,0.0001,0.0628
clock tree,464,0.7160,0.7448,0.0002,1.4610
hold buffers,768,0.1614,0.0315,0.0001,0.1930
buffers,6786,0.3072,0.8079,0.0022,1.1174
logic,15905,1.1394,1.0829,0.0067,2.2290
macros,9,1.0736,0.0308,1.1601,2.2645
fill and taps,167931,,,,
total,196395,5.7140,3.0769,1.1819,9.9728
