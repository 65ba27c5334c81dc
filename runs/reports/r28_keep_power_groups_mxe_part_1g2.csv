group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,2.2685,0.3785,0.0125,2.6595
clock gates,64,0.0479,0.0147,0.0001,0.0628
clock tree,464,0.7160,0.7464,0.0002,1.4626
hold buffers,885,0.1927,0.0420,0.0001,0.2348
buffers,6822,0.2737,0.8065,0.0022,1.0825
logic,15791,1.1187,1.0785,0.0067,2.2039
macros,9,1.0736,0.0308,1.1601,2.2644
fill and taps,168055,,,,
total,196558,5.6910,3.0974,1.1819,9.9703
