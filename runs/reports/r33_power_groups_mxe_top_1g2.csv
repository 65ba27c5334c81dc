group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,6.9337,0.9183,0.0149,7.8669
clock gates,23,0.0240,0.0396,0.0001,0.0637
clock tree,466,1.2396,1.6730,0.0002,2.9127
hold buffers,1877,0.2812,0.1619,0.0001,0.4431
buffers,10434,1.4701,3.9321,0.0025,5.4047
logic,4090,0.5744,0.5754,0.0012,1.1511
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,460158,,,,
total,482516,10.5230,7.3003,0.0190,17.8422
