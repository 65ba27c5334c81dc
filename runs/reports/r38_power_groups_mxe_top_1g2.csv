group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,6.9329,0.9035,0.0149,7.8513
clock gates,23,0.0243,0.0398,0.0001,0.0642
clock tree,466,1.2399,1.6769,0.0002,2.9170
hold buffers,1764,0.2635,0.1542,0.0000,0.4177
buffers,10524,1.5147,3.9589,0.0027,5.4763
logic,3810,0.5176,0.4996,0.0007,1.0180
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,461072,,,,
total,483127,10.4929,7.2329,0.0186,17.7444
