group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,2.2687,0.3562,0.0125,2.6374
clock gates,64,0.0472,0.0147,0.0001,0.0621
clock tree,474,0.7445,0.7410,0.0002,1.4856
hold buffers,3525,0.2164,0.0500,0.0004,0.2667
buffers,6698,0.2148,0.8023,0.0022,1.0193
logic,15567,1.0969,1.0773,0.0072,2.1814
macros,9,1.0736,0.0309,1.1601,2.2646
fill and taps,161618,,,,
total,192423,5.6620,3.0723,1.1828,9.9171
