# Written by flow/mxe_part/power_sources.tcl from the top's floorplan: the M6 to M7
# vias of each supply net over a partition, in partition coordinates (um).
[power]
sources.VDD = [
  ["M6", 2.528, 1.977],
  ["M6", 2.528, 7.377],
  ["M6", 2.528, 12.777],
  ["M6", 2.528, 18.177],
  ["M6", 2.528, 23.577],
  ["M6", 2.528, 28.977],
  ["M6", 2.528, 34.377],
  ["M6", 2.528, 39.777],
  ["M6", 2.528, 45.177],
  ["M6", 2.528, 50.577],
  ["M6", 2.528, 55.977],
  ["M6", 2.528, 61.377],
  ["M6", 2.528, 66.777],
  ["M6", 2.528, 72.177],
  ["M6", 2.528, 77.577],
  ["M6", 2.528, 82.977],
  ["M6", 2.528, 88.377],
  ["M6", 2.528, 93.777],
  ["M6", 2.528, 99.177],
  ["M6", 2.528, 104.577],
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
  ["M6", 15.968, 1.977],
  ["M6", 15.968, 7.377],
  ["M6", 15.968, 12.777],
  ["M6", 15.968, 18.177],
  ["M6", 15.968, 23.577],
  ["M6", 15.968, 28.977],
  ["M6", 15.968, 34.377],
  ["M6", 15.968, 39.777],
  ["M6", 15.968, 45.177],
  ["M6", 15.968, 50.577],
  ["M6", 15.968, 55.977],
  ["M6", 15.968, 61.377],
  ["M6", 15.968, 66.777],
  ["M6", 15.968, 72.177],
  ["M6", 15.968, 77.577],
  ["M6", 15.968, 82.977],
  ["M6", 15.968, 88.377],
  ["M6", 15.968, 93.777],
  ["M6", 15.968, 99.177],
  ["M6", 15.968, 104.577],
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
  ["M6", 29.408, 1.977],
  ["M6", 29.408, 7.377],
  ["M6", 29.408, 12.777],
  ["M6", 29.408, 18.177],
  ["M6", 29.408, 23.577],
  ["M6", 29.408, 28.977],
  ["M6", 29.408, 34.377],
  ["M6", 29.408, 39.777],
  ["M6", 29.408, 45.177],
  ["M6", 29.408, 50.577],
  ["M6", 29.408, 55.977],
  ["M6", 29.408, 61.377],
  ["M6", 29.408, 66.777],
  ["M6", 29.408, 72.177],
  ["M6", 29.408, 77.577],
  ["M6", 29.408, 82.977],
  ["M6", 29.408, 88.377],
  ["M6", 29.408, 93.777],
  ["M6", 29.408, 99.177],
  ["M6", 29.408, 104.577],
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
  ["M6", 42.848, 1.977],
  ["M6", 42.848, 7.377],
  ["M6", 42.848, 12.777],
  ["M6", 42.848, 18.177],
  ["M6", 42.848, 23.577],
  ["M6", 42.848, 28.977],
  ["M6", 42.848, 34.377],
  ["M6", 42.848, 39.777],
  ["M6", 42.848, 45.177],
  ["M6", 42.848, 50.577],
  ["M6", 42.848, 55.977],
  ["M6", 42.848, 61.377],
  ["M6", 42.848, 66.777],
  ["M6", 42.848, 72.177],
  ["M6", 42.848, 77.577],
  ["M6", 42.848, 82.977],
  ["M6", 42.848, 88.377],
  ["M6", 42.848, 93.777],
  ["M6", 42.848, 99.177],
  ["M6", 42.848, 104.577],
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
  ["M6", 56.288, 1.977],
  ["M6", 56.288, 7.377],
  ["M6", 56.288, 12.777],
  ["M6", 56.288, 18.177],
  ["M6", 56.288, 23.577],
  ["M6", 56.288, 28.977],
  ["M6", 56.288, 34.377],
  ["M6", 56.288, 39.777],
  ["M6", 56.288, 45.177],
  ["M6", 56.288, 50.577],
  ["M6", 56.288, 55.977],
  ["M6", 56.288, 61.377],
  ["M6", 56.288, 66.777],
  ["M6", 56.288, 72.177],
  ["M6", 56.288, 77.577],
  ["M6", 56.288, 82.977],
  ["M6", 56.288, 88.377],
  ["M6", 56.288, 93.777],
  ["M6", 56.288, 99.177],
  ["M6", 56.288, 104.577],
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
  ["M6", 69.728, 1.977],
  ["M6", 69.728, 7.377],
  ["M6", 69.728, 12.777],
  ["M6", 69.728, 18.177],
  ["M6", 69.728, 23.577],
  ["M6", 69.728, 28.977],
  ["M6", 69.728, 34.377],
  ["M6", 69.728, 39.777],
  ["M6", 69.728, 45.177],
  ["M6", 69.728, 50.577],
  ["M6", 69.728, 55.977],
  ["M6", 69.728, 61.377],
  ["M6", 69.728, 66.777],
  ["M6", 69.728, 72.177],
  ["M6", 69.728, 77.577],
  ["M6", 69.728, 82.977],
  ["M6", 69.728, 88.377],
  ["M6", 69.728, 93.777],
  ["M6", 69.728, 99.177],
  ["M6", 69.728, 104.577],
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
  ["M6", 83.168, 1.977],
  ["M6", 83.168, 7.377],
  ["M6", 83.168, 12.777],
  ["M6", 83.168, 18.177],
  ["M6", 83.168, 23.577],
  ["M6", 83.168, 28.977],
  ["M6", 83.168, 34.377],
  ["M6", 83.168, 39.777],
  ["M6", 83.168, 45.177],
  ["M6", 83.168, 50.577],
  ["M6", 83.168, 55.977],
  ["M6", 83.168, 61.377],
  ["M6", 83.168, 66.777],
  ["M6", 83.168, 72.177],
  ["M6", 83.168, 77.577],
  ["M6", 83.168, 82.977],
  ["M6", 83.168, 88.377],
  ["M6", 83.168, 93.777],
  ["M6", 83.168, 99.177],
  ["M6", 83.168, 104.577],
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
  ["M6", 96.608, 1.977],
  ["M6", 96.608, 7.377],
  ["M6", 96.608, 12.777],
  ["M6", 96.608, 18.177],
  ["M6", 96.608, 23.577],
  ["M6", 96.608, 28.977],
  ["M6", 96.608, 34.377],
  ["M6", 96.608, 39.777],
  ["M6", 96.608, 45.177],
  ["M6", 96.608, 50.577],
  ["M6", 96.608, 55.977],
  ["M6", 96.608, 61.377],
  ["M6", 96.608, 66.777],
  ["M6", 96.608, 72.177],
  ["M6", 96.608, 77.577],
  ["M6", 96.608, 82.977],
  ["M6", 96.608, 88.377],
  ["M6", 96.608, 93.777],
  ["M6", 96.608, 99.177],
  ["M6", 96.608, 104.577],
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
  ["M6", 110.048, 1.977],
  ["M6", 110.048, 7.377],
  ["M6", 110.048, 12.777],
  ["M6", 110.048, 18.177],
  ["M6", 110.048, 23.577],
  ["M6", 110.048, 28.977],
  ["M6", 110.048, 34.377],
  ["M6", 110.048, 39.777],
  ["M6", 110.048, 45.177],
  ["M6", 110.048, 50.577],
  ["M6", 110.048, 55.977],
  ["M6", 110.048, 61.377],
  ["M6", 110.048, 66.777],
  ["M6", 110.048, 72.177],
  ["M6", 110.048, 77.577],
  ["M6", 110.048, 82.977],
  ["M6", 110.048, 88.377],
  ["M6", 110.048, 93.777],
  ["M6", 110.048, 99.177],
  ["M6", 110.048, 104.577],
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
  ["M6", 123.488, 1.977],
  ["M6", 123.488, 7.377],
  ["M6", 123.488, 12.777],
  ["M6", 123.488, 18.177],
  ["M6", 123.488, 23.577],
  ["M6", 123.488, 28.977],
  ["M6", 123.488, 34.377],
  ["M6", 123.488, 39.777],
  ["M6", 123.488, 45.177],
  ["M6", 123.488, 50.577],
  ["M6", 123.488, 55.977],
  ["M6", 123.488, 61.377],
  ["M6", 123.488, 66.777],
  ["M6", 123.488, 72.177],
  ["M6", 123.488, 77.577],
  ["M6", 123.488, 82.977],
  ["M6", 123.488, 88.377],
  ["M6", 123.488, 93.777],
  ["M6", 123.488, 99.177],
  ["M6", 123.488, 104.577],
]
sources.VSS = [
  ["M6", 2.464, 1.593],
  ["M6", 2.464, 6.993],
  ["M6", 2.464, 12.393],
  ["M6", 2.464, 17.793],
  ["M6", 2.464, 23.193],
  ["M6", 2.464, 28.593],
  ["M6", 2.464, 33.993],
  ["M6", 2.464, 39.393],
  ["M6", 2.464, 44.793],
  ["M6", 2.464, 50.193],
  ["M6", 2.464, 55.593],
  ["M6", 2.464, 60.993],
  ["M6", 2.464, 66.393],
  ["M6", 2.464, 71.793],
  ["M6", 2.464, 77.193],
  ["M6", 2.464, 82.593],
  ["M6", 2.464, 87.993],
  ["M6", 2.464, 93.393],
  ["M6", 2.464, 98.793],
  ["M6", 2.464, 104.193],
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
  ["M6", 15.904, 1.593],
  ["M6", 15.904, 6.993],
  ["M6", 15.904, 12.393],
  ["M6", 15.904, 17.793],
  ["M6", 15.904, 23.193],
  ["M6", 15.904, 28.593],
  ["M6", 15.904, 33.993],
  ["M6", 15.904, 39.393],
  ["M6", 15.904, 44.793],
  ["M6", 15.904, 50.193],
  ["M6", 15.904, 55.593],
  ["M6", 15.904, 60.993],
  ["M6", 15.904, 66.393],
  ["M6", 15.904, 71.793],
  ["M6", 15.904, 77.193],
  ["M6", 15.904, 82.593],
  ["M6", 15.904, 87.993],
  ["M6", 15.904, 93.393],
  ["M6", 15.904, 98.793],
  ["M6", 15.904, 104.193],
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
  ["M6", 29.344, 1.593],
  ["M6", 29.344, 6.993],
  ["M6", 29.344, 12.393],
  ["M6", 29.344, 17.793],
  ["M6", 29.344, 23.193],
  ["M6", 29.344, 28.593],
  ["M6", 29.344, 33.993],
  ["M6", 29.344, 39.393],
  ["M6", 29.344, 44.793],
  ["M6", 29.344, 50.193],
  ["M6", 29.344, 55.593],
  ["M6", 29.344, 60.993],
  ["M6", 29.344, 66.393],
  ["M6", 29.344, 71.793],
  ["M6", 29.344, 77.193],
  ["M6", 29.344, 82.593],
  ["M6", 29.344, 87.993],
  ["M6", 29.344, 93.393],
  ["M6", 29.344, 98.793],
  ["M6", 29.344, 104.193],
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
  ["M6", 42.784, 1.593],
  ["M6", 42.784, 6.993],
  ["M6", 42.784, 12.393],
  ["M6", 42.784, 17.793],
  ["M6", 42.784, 23.193],
  ["M6", 42.784, 28.593],
  ["M6", 42.784, 33.993],
  ["M6", 42.784, 39.393],
  ["M6", 42.784, 44.793],
  ["M6", 42.784, 50.193],
  ["M6", 42.784, 55.593],
  ["M6", 42.784, 60.993],
  ["M6", 42.784, 66.393],
  ["M6", 42.784, 71.793],
  ["M6", 42.784, 77.193],
  ["M6", 42.784, 82.593],
  ["M6", 42.784, 87.993],
  ["M6", 42.784, 93.393],
  ["M6", 42.784, 98.793],
  ["M6", 42.784, 104.193],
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
  ["M6", 56.224, 1.593],
  ["M6", 56.224, 6.993],
  ["M6", 56.224, 12.393],
  ["M6", 56.224, 17.793],
  ["M6", 56.224, 23.193],
  ["M6", 56.224, 28.593],
  ["M6", 56.224, 33.993],
  ["M6", 56.224, 39.393],
  ["M6", 56.224, 44.793],
  ["M6", 56.224, 50.193],
  ["M6", 56.224, 55.593],
  ["M6", 56.224, 60.993],
  ["M6", 56.224, 66.393],
  ["M6", 56.224, 71.793],
  ["M6", 56.224, 77.193],
  ["M6", 56.224, 82.593],
  ["M6", 56.224, 87.993],
  ["M6", 56.224, 93.393],
  ["M6", 56.224, 98.793],
  ["M6", 56.224, 104.193],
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
  ["M6", 69.664, 1.593],
  ["M6", 69.664, 6.993],
  ["M6", 69.664, 12.393],
  ["M6", 69.664, 17.793],
  ["M6", 69.664, 23.193],
  ["M6", 69.664, 28.593],
  ["M6", 69.664, 33.993],
  ["M6", 69.664, 39.393],
  ["M6", 69.664, 44.793],
  ["M6", 69.664, 50.193],
  ["M6", 69.664, 55.593],
  ["M6", 69.664, 60.993],
  ["M6", 69.664, 66.393],
  ["M6", 69.664, 71.793],
  ["M6", 69.664, 77.193],
  ["M6", 69.664, 82.593],
  ["M6", 69.664, 87.993],
  ["M6", 69.664, 93.393],
  ["M6", 69.664, 98.793],
  ["M6", 69.664, 104.193],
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
  ["M6", 83.104, 1.593],
  ["M6", 83.104, 6.993],
  ["M6", 83.104, 12.393],
  ["M6", 83.104, 17.793],
  ["M6", 83.104, 23.193],
  ["M6", 83.104, 28.593],
  ["M6", 83.104, 33.993],
  ["M6", 83.104, 39.393],
  ["M6", 83.104, 44.793],
  ["M6", 83.104, 50.193],
  ["M6", 83.104, 55.593],
  ["M6", 83.104, 60.993],
  ["M6", 83.104, 66.393],
  ["M6", 83.104, 71.793],
  ["M6", 83.104, 77.193],
  ["M6", 83.104, 82.593],
  ["M6", 83.104, 87.993],
  ["M6", 83.104, 93.393],
  ["M6", 83.104, 98.793],
  ["M6", 83.104, 104.193],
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
  ["M6", 96.544, 1.593],
  ["M6", 96.544, 6.993],
  ["M6", 96.544, 12.393],
  ["M6", 96.544, 17.793],
  ["M6", 96.544, 23.193],
  ["M6", 96.544, 28.593],
  ["M6", 96.544, 33.993],
  ["M6", 96.544, 39.393],
  ["M6", 96.544, 44.793],
  ["M6", 96.544, 50.193],
  ["M6", 96.544, 55.593],
  ["M6", 96.544, 60.993],
  ["M6", 96.544, 66.393],
  ["M6", 96.544, 71.793],
  ["M6", 96.544, 77.193],
  ["M6", 96.544, 82.593],
  ["M6", 96.544, 87.993],
  ["M6", 96.544, 93.393],
  ["M6", 96.544, 98.793],
  ["M6", 96.544, 104.193],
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
  ["M6", 109.984, 1.593],
  ["M6", 109.984, 6.993],
  ["M6", 109.984, 12.393],
  ["M6", 109.984, 17.793],
  ["M6", 109.984, 23.193],
  ["M6", 109.984, 28.593],
  ["M6", 109.984, 33.993],
  ["M6", 109.984, 39.393],
  ["M6", 109.984, 44.793],
  ["M6", 109.984, 50.193],
  ["M6", 109.984, 55.593],
  ["M6", 109.984, 60.993],
  ["M6", 109.984, 66.393],
  ["M6", 109.984, 71.793],
  ["M6", 109.984, 77.193],
  ["M6", 109.984, 82.593],
  ["M6", 109.984, 87.993],
  ["M6", 109.984, 93.393],
  ["M6", 109.984, 98.793],
  ["M6", 109.984, 104.193],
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
  ["M6", 123.424, 1.593],
  ["M6", 123.424, 6.993],
  ["M6", 123.424, 12.393],
  ["M6", 123.424, 17.793],
  ["M6", 123.424, 23.193],
  ["M6", 123.424, 28.593],
  ["M6", 123.424, 33.993],
  ["M6", 123.424, 39.393],
  ["M6", 123.424, 44.793],
  ["M6", 123.424, 50.193],
  ["M6", 123.424, 55.593],
  ["M6", 123.424, 60.993],
  ["M6", 123.424, 66.393],
  ["M6", 123.424, 71.793],
  ["M6", 123.424, 77.193],
  ["M6", 123.424, 82.593],
  ["M6", 123.424, 87.993],
  ["M6", 123.424, 93.393],
  ["M6", 123.424, 98.793],
  ["M6", 123.424, 104.193],
]
