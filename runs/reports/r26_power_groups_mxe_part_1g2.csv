group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,2.2684,0.3781,0.0125,2.6589
clock gates,64,0.0479,0.0147,0.0001,0.0628
clock tree,464,0.7160,0.7463,0.0002,1.4624
hold buffers,722,0.1559,0.0295,0.0001,0.1854
buffers,6822,0.3026,0.8070,0.0023,1.1118
logic,15791,1.1187,1.0790,0.0067,2.2044
macros,9,1.0736,0.0309,1.1601,2.2646
fill and taps,168299,,,,
total,196639,5.6829,3.0855,1.1819,9.9503
