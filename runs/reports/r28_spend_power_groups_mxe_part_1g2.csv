group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,2.2683,0.3662,0.0125,2.6470
clock gates,64,0.0479,0.0146,0.0001,0.0627
clock tree,464,0.7160,0.7448,0.0002,1.4610
hold buffers,740,0.1619,0.0316,0.0001,0.1936
buffers,6919,0.3099,0.8031,0.0025,1.1155
logic,14983,1.0152,1.0094,0.0070,2.0316
macros,9,1.0736,0.0309,1.1601,2.2646
fill and taps,170974,,,,
total,198621,5.5928,3.0006,1.1825,9.7760
