group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,5460,6.9293,0.9495,0.0149,7.8937
clock gates,23,0.0242,0.0398,0.0001,0.0641
clock tree,462,1.3023,1.6642,0.0002,2.9667
hold buffers,2376,0.3246,0.1951,0.0001,0.5197
buffers,10230,1.3942,3.8792,0.0030,5.2764
logic,3928,0.5362,0.5252,0.0010,1.0624
macros,8,0.0000,0.0000,0.0000,0.0000
fill and taps,460199,,,,
total,482686,10.5108,7.2531,0.0192,17.7831
