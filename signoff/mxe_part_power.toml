# Written by flow/mxe_part/power_sources.tcl from the top's floorplan: the M6 to M7
# vias of each supply net over a partition, in partition coordinates (um).
[power]
sources.VDD = [
  ["M6", 9.248, 1.977],
  ["M6", 9.248, 7.377],
  ["M6", 9.248, 12.777],
  ["M6", 9.248, 18.177],
  ["M6", 9.248, 23.577],
  ["M6", 9.248, 28.977],
  ["M6", 9.248, 34.377],
  ["M6", 9.248, 39.777],
  ["M6", 9.248, 45.177],
  ["M6", 9.248, 50.577],
  ["M6", 9.248, 55.977],
  ["M6", 9.248, 61.377],
  ["M6", 9.248, 66.777],
  ["M6", 9.248, 72.177],
  ["M6", 9.248, 77.577],
  ["M6", 9.248, 82.977],
  ["M6", 9.248, 88.377],
  ["M6", 9.248, 93.777],
  ["M6", 9.248, 99.177],
  ["M6", 9.248, 104.577],
  ["M6", 22.688, 1.977],
  ["M6", 22.688, 7.377],
  ["M6", 22.688, 12.777],
  ["M6", 22.688, 18.177],
  ["M6", 22.688, 23.577],
  ["M6", 22.688, 28.977],
  ["M6", 22.688, 34.377],
  ["M6", 22.688, 39.777],
  ["M6", 22.688, 45.177],
  ["M6", 22.688, 50.577],
  ["M6", 22.688, 55.977],
  ["M6", 22.688, 61.377],
  ["M6", 22.688, 66.777],
  ["M6", 22.688, 72.177],
  ["M6", 22.688, 77.577],
  ["M6", 22.688, 82.977],
  ["M6", 22.688, 88.377],
  ["M6", 22.688, 93.777],
  ["M6", 22.688, 99.177],
  ["M6", 22.688, 104.577],
  ["M6", 36.128, 1.977],
  ["M6", 36.128, 7.377],
  ["M6", 36.128, 12.777],
  ["M6", 36.128, 18.177],
  ["M6", 36.128, 23.577],
  ["M6", 36.128, 28.977],
  ["M6", 36.128, 34.377],
  ["M6", 36.128, 39.777],
  ["M6", 36.128, 45.177],
  ["M6", 36.128, 50.577],
  ["M6", 36.128, 55.977],
  ["M6", 36.128, 61.377],
  ["M6", 36.128, 66.777],
  ["M6", 36.128, 72.177],
  ["M6", 36.128, 77.577],
  ["M6", 36.128, 82.977],
  ["M6", 36.128, 88.377],
  ["M6", 36.128, 93.777],
  ["M6", 36.128, 99.177],
  ["M6", 36.128, 104.577],
  ["M6", 49.568, 1.977],
  ["M6", 49.568, 7.377],
  ["M6", 49.568, 12.777],
  ["M6", 49.568, 18.177],
  ["M6", 49.568, 23.577],
  ["M6", 49.568, 28.977],
  ["M6", 49.568, 34.377],
  ["M6", 49.568, 39.777],
  ["M6", 49.568, 45.177],
  ["M6", 49.568, 50.577],
  ["M6", 49.568, 55.977],
  ["M6", 49.568, 61.377],
  ["M6", 49.568, 66.777],
  ["M6", 49.568, 72.177],
  ["M6", 49.568, 77.577],
  ["M6", 49.568, 82.977],
  ["M6", 49.568, 88.377],
  ["M6", 49.568, 93.777],
  ["M6", 49.568, 99.177],
  ["M6", 49.568, 104.577],
  ["M6", 63.008, 1.977],
  ["M6", 63.008, 7.377],
  ["M6", 63.008, 12.777],
  ["M6", 63.008, 18.177],
  ["M6", 63.008, 23.577],
  ["M6", 63.008, 28.977],
  ["M6", 63.008, 34.377],
  ["M6", 63.008, 39.777],
  ["M6", 63.008, 45.177],
  ["M6", 63.008, 50.577],
  ["M6", 63.008, 55.977],
  ["M6", 63.008, 61.377],
  ["M6", 63.008, 66.777],
  ["M6", 63.008, 72.177],
  ["M6", 63.008, 77.577],
  ["M6", 63.008, 82.977],
  ["M6", 63.008, 88.377],
  ["M6", 63.008, 93.777],
  ["M6", 63.008, 99.177],
  ["M6", 63.008, 104.577],
  ["M6", 76.448, 1.977],
  ["M6", 76.448, 7.377],
  ["M6", 76.448, 12.777],
  ["M6", 76.448, 18.177],
  ["M6", 76.448, 23.577],
  ["M6", 76.448, 28.977],
  ["M6", 76.448, 34.377],
  ["M6", 76.448, 39.777],
  ["M6", 76.448, 45.177],
  ["M6", 76.448, 50.577],
  ["M6", 76.448, 55.977],
  ["M6", 76.448, 61.377],
  ["M6", 76.448, 66.777],
  ["M6", 76.448, 72.177],
  ["M6", 76.448, 77.577],
  ["M6", 76.448, 82.977],
  ["M6", 76.448, 88.377],
  ["M6", 76.448, 93.777],
  ["M6", 76.448, 99.177],
  ["M6", 76.448, 104.577],
  ["M6", 89.888, 1.977],
  ["M6", 89.888, 7.377],
  ["M6", 89.888, 12.777],
  ["M6", 89.888, 18.177],
  ["M6", 89.888, 23.577],
  ["M6", 89.888, 28.977],
  ["M6", 89.888, 34.377],
  ["M6", 89.888, 39.777],
  ["M6", 89.888, 45.177],
  ["M6", 89.888, 50.577],
  ["M6", 89.888, 55.977],
  ["M6", 89.888, 61.377],
  ["M6", 89.888, 66.777],
  ["M6", 89.888, 72.177],
  ["M6", 89.888, 77.577],
  ["M6", 89.888, 82.977],
  ["M6", 89.888, 88.377],
  ["M6", 89.888, 93.777],
  ["M6", 89.888, 99.177],
  ["M6", 89.888, 104.577],
  ["M6", 103.328, 1.977],
  ["M6", 103.328, 7.377],
  ["M6", 103.328, 12.777],
  ["M6", 103.328, 18.177],
  ["M6", 103.328, 23.577],
  ["M6", 103.328, 28.977],
  ["M6", 103.328, 34.377],
  ["M6", 103.328, 39.777],
  ["M6", 103.328, 45.177],
  ["M6", 103.328, 50.577],
  ["M6", 103.328, 55.977],
  ["M6", 103.328, 61.377],
  ["M6", 103.328, 66.777],
  ["M6", 103.328, 72.177],
  ["M6", 103.328, 77.577],
  ["M6", 103.328, 82.977],
  ["M6", 103.328, 88.377],
  ["M6", 103.328, 93.777],
  ["M6", 103.328, 99.177],
  ["M6", 103.328, 104.577],
  ["M6", 116.768, 1.977],
  ["M6", 116.768, 7.377],
  ["M6", 116.768, 12.777],
  ["M6", 116.768, 18.177],
  ["M6", 116.768, 23.577],
  ["M6", 116.768, 28.977],
  ["M6", 116.768, 34.377],
  ["M6", 116.768, 39.777],
  ["M6", 116.768, 45.177],
  ["M6", 116.768, 50.577],
  ["M6", 116.768, 55.977],
  ["M6", 116.768, 61.377],
  ["M6", 116.768, 66.777],
  ["M6", 116.768, 72.177],
  ["M6", 116.768, 77.577],
  ["M6", 116.768, 82.977],
  ["M6", 116.768, 88.377],
  ["M6", 116.768, 93.777],
  ["M6", 116.768, 99.177],
  ["M6", 116.768, 104.577],
]
sources.VSS = [
  ["M6", 9.184, 1.593],
  ["M6", 9.184, 6.993],
  ["M6", 9.184, 12.393],
  ["M6", 9.184, 17.793],
  ["M6", 9.184, 23.193],
  ["M6", 9.184, 28.593],
  ["M6", 9.184, 33.993],
  ["M6", 9.184, 39.393],
  ["M6", 9.184, 44.793],
  ["M6", 9.184, 50.193],
  ["M6", 9.184, 55.593],
  ["M6", 9.184, 60.993],
  ["M6", 9.184, 66.393],
  ["M6", 9.184, 71.793],
  ["M6", 9.184, 77.193],
  ["M6", 9.184, 82.593],
  ["M6", 9.184, 87.993],
  ["M6", 9.184, 93.393],
  ["M6", 9.184, 98.793],
  ["M6", 9.184, 104.193],
  ["M6", 22.624, 1.593],
  ["M6", 22.624, 6.993],
  ["M6", 22.624, 12.393],
  ["M6", 22.624, 17.793],
  ["M6", 22.624, 23.193],
  ["M6", 22.624, 28.593],
  ["M6", 22.624, 33.993],
  ["M6", 22.624, 39.393],
  ["M6", 22.624, 44.793],
  ["M6", 22.624, 50.193],
  ["M6", 22.624, 55.593],
  ["M6", 22.624, 60.993],
  ["M6", 22.624, 66.393],
  ["M6", 22.624, 71.793],
  ["M6", 22.624, 77.193],
  ["M6", 22.624, 82.593],
  ["M6", 22.624, 87.993],
  ["M6", 22.624, 93.393],
  ["M6", 22.624, 98.793],
  ["M6", 22.624, 104.193],
  ["M6", 36.064, 1.593],
  ["M6", 36.064, 6.993],
  ["M6", 36.064, 12.393],
  ["M6", 36.064, 17.793],
  ["M6", 36.064, 23.193],
  ["M6", 36.064, 28.593],
  ["M6", 36.064, 33.993],
  ["M6", 36.064, 39.393],
  ["M6", 36.064, 44.793],
  ["M6", 36.064, 50.193],
  ["M6", 36.064, 55.593],
  ["M6", 36.064, 60.993],
  ["M6", 36.064, 66.393],
  ["M6", 36.064, 71.793],
  ["M6", 36.064, 77.193],
  ["M6", 36.064, 82.593],
  ["M6", 36.064, 87.993],
  ["M6", 36.064, 93.393],
  ["M6", 36.064, 98.793],
  ["M6", 36.064, 104.193],
  ["M6", 49.504, 1.593],
  ["M6", 49.504, 6.993],
  ["M6", 49.504, 12.393],
  ["M6", 49.504, 17.793],
  ["M6", 49.504, 23.193],
  ["M6", 49.504, 28.593],
  ["M6", 49.504, 33.993],
  ["M6", 49.504, 39.393],
  ["M6", 49.504, 44.793],
  ["M6", 49.504, 50.193],
  ["M6", 49.504, 55.593],
  ["M6", 49.504, 60.993],
  ["M6", 49.504, 66.393],
  ["M6", 49.504, 71.793],
  ["M6", 49.504, 77.193],
  ["M6", 49.504, 82.593],
  ["M6", 49.504, 87.993],
  ["M6", 49.504, 93.393],
  ["M6", 49.504, 98.793],
  ["M6", 49.504, 104.193],
  ["M6", 62.944, 1.593],
  ["M6", 62.944, 6.993],
  ["M6", 62.944, 12.393],
  ["M6", 62.944, 17.793],
  ["M6", 62.944, 23.193],
  ["M6", 62.944, 28.593],
  ["M6", 62.944, 33.993],
  ["M6", 62.944, 39.393],
  ["M6", 62.944, 44.793],
  ["M6", 62.944, 50.193],
  ["M6", 62.944, 55.593],
  ["M6", 62.944, 60.993],
  ["M6", 62.944, 66.393],
  ["M6", 62.944, 71.793],
  ["M6", 62.944, 77.193],
  ["M6", 62.944, 82.593],
  ["M6", 62.944, 87.993],
  ["M6", 62.944, 93.393],
  ["M6", 62.944, 98.793],
  ["M6", 62.944, 104.193],
  ["M6", 76.384, 1.593],
  ["M6", 76.384, 6.993],
  ["M6", 76.384, 12.393],
  ["M6", 76.384, 17.793],
  ["M6", 76.384, 23.193],
  ["M6", 76.384, 28.593],
  ["M6", 76.384, 33.993],
  ["M6", 76.384, 39.393],
  ["M6", 76.384, 44.793],
  ["M6", 76.384, 50.193],
  ["M6", 76.384, 55.593],
  ["M6", 76.384, 60.993],
  ["M6", 76.384, 66.393],
  ["M6", 76.384, 71.793],
  ["M6", 76.384, 77.193],
  ["M6", 76.384, 82.593],
  ["M6", 76.384, 87.993],
  ["M6", 76.384, 93.393],
  ["M6", 76.384, 98.793],
  ["M6", 76.384, 104.193],
  ["M6", 89.824, 1.593],
  ["M6", 89.824, 6.993],
  ["M6", 89.824, 12.393],
  ["M6", 89.824, 17.793],
  ["M6", 89.824, 23.193],
  ["M6", 89.824, 28.593],
  ["M6", 89.824, 33.993],
  ["M6", 89.824, 39.393],
  ["M6", 89.824, 44.793],
  ["M6", 89.824, 50.193],
  ["M6", 89.824, 55.593],
  ["M6", 89.824, 60.993],
  ["M6", 89.824, 66.393],
  ["M6", 89.824, 71.793],
  ["M6", 89.824, 77.193],
  ["M6", 89.824, 82.593],
  ["M6", 89.824, 87.993],
  ["M6", 89.824, 93.393],
  ["M6", 89.824, 98.793],
  ["M6", 89.824, 104.193],
  ["M6", 103.264, 1.593],
  ["M6", 103.264, 6.993],
  ["M6", 103.264, 12.393],
  ["M6", 103.264, 17.793],
  ["M6", 103.264, 23.193],
  ["M6", 103.264, 28.593],
  ["M6", 103.264, 33.993],
  ["M6", 103.264, 39.393],
  ["M6", 103.264, 44.793],
  ["M6", 103.264, 50.193],
  ["M6", 103.264, 55.593],
  ["M6", 103.264, 60.993],
  ["M6", 103.264, 66.393],
  ["M6", 103.264, 71.793],
  ["M6", 103.264, 77.193],
  ["M6", 103.264, 82.593],
  ["M6", 103.264, 87.993],
  ["M6", 103.264, 93.393],
  ["M6", 103.264, 98.793],
  ["M6", 103.264, 104.193],
  ["M6", 116.704, 1.593],
  ["M6", 116.704, 6.993],
  ["M6", 116.704, 12.393],
  ["M6", 116.704, 17.793],
  ["M6", 116.704, 23.193],
  ["M6", 116.704, 28.593],
  ["M6", 116.704, 33.993],
  ["M6", 116.704, 39.393],
  ["M6", 116.704, 44.793],
  ["M6", 116.704, 50.193],
  ["M6", 116.704, 55.593],
  ["M6", 116.704, 60.993],
  ["M6", 116.704, 66.393],
  ["M6", 116.704, 71.793],
  ["M6", 116.704, 77.193],
  ["M6", 116.704, 82.593],
  ["M6", 116.704, 87.993],
  ["M6", 116.704, 93.393],
  ["M6", 116.704, 98.793],
  ["M6", 116.704, 104.193],
]
