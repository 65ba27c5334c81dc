group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,5.6027,0.8123,0.0016,6.4166
clock gates,23,0.0198,0.0310,0.0001,0.0508
clock tree,459,1.0837,1.4171,0.0002,2.5009
hold buffers,1356,0.1718,0.0946,0.0000,0.2665
buffers,10604,1.1533,3.2148,0.0021,4.3702
logic,3775,0.4244,0.4809,0.0007,0.9060
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,462486,,,,
total,484171,8.4556,6.0508,0.0047,14.5110
