group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,5.5999,0.7761,0.0016,6.3776
clock gates,23,0.0219,0.0321,0.0000,0.0541
clock tree,427,0.8841,1.3635,0.0001,2.2477
hold buffers,1696,0.2172,0.1206,0.0000,0.3378
buffers,9762,1.1001,3.1841,0.0020,4.2862
logic,3112,0.3190,0.4197,0.0006,0.7393
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,466920,,,,
total,487408,8.1421,5.8961,0.0044,14.0427
