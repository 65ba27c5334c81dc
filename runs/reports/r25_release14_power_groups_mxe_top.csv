group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,5.6010,0.6945,0.0016,6.2971
clock gates,23,0.0174,0.0112,0.0001,0.0287
clock tree,465,1.0592,1.4017,0.0002,2.4611
hold buffers,2902,0.2903,0.1804,0.0001,0.4708
buffers,10297,1.1403,3.2245,0.0019,4.3668
logic,3141,0.3239,0.4114,0.0007,0.7360
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,462111,,,,
total,484407,8.4322,5.9237,0.0045,14.3604
