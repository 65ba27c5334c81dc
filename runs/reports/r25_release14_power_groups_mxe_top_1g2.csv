group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,6.9376,0.7934,0.0149,7.7458
clock gates,23,0.0211,0.0132,0.0001,0.0344
clock tree,476,1.2682,1.6725,0.0002,2.9409
hold buffers,3712,0.3961,0.2434,0.0001,0.6396
buffers,10940,1.6853,4.0968,0.0038,5.7859
logic,4071,0.5852,0.5472,0.0015,1.1339
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,454003,,,,
total,478693,10.8935,7.3665,0.0205,18.2805
