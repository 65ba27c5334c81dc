group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,5.5995,0.7800,0.0016,6.3811
clock gates,23,0.0219,0.0322,0.0000,0.0541
clock tree,429,0.8873,1.3687,0.0001,2.2561
hold buffers,1416,0.1779,0.1023,0.0000,0.2802
buffers,9814,1.1069,3.1955,0.0021,4.3045
logic,3309,0.3610,0.4386,0.0006,0.8002
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,466472,,,,
total,486931,8.1545,5.9172,0.0045,14.0762
