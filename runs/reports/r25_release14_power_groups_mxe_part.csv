group,cells,internal_mw,switching_mw,leakage_mw,total_mw
registers,4468,1.8350,0.3034,0.0014,2.1398
clock gates,64,0.0390,0.0131,0.0001,0.0522
clock tree,387,0.4469,0.5761,0.0002,1.0232
hold buffers,2585,0.1727,0.0382,0.0003,0.2112
buffers,5915,0.1285,0.5752,0.0012,0.7049
logic,13741,0.7558,0.7687,0.0032,1.5278
macros,9,0.9091,0.0262,1.1601,2.0955
fill and taps,173744,,,,
total,200913,4.2871,2.3010,1.1665,7.7546
