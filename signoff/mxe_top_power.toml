# Written by flow/mxe_top/power_sources.tcl from the top's floorplan: points of each
# supply net on every second M9 strap of that net, 43.2 um apart along it (um).
[power]
sources.VDD = [
  ["M9", 10.760, 32.897],
  ["M9", 10.760, 76.097],
  ["M9", 10.760, 119.297],
  ["M9", 10.760, 162.497],
  ["M9", 10.760, 205.697],
  ["M9", 10.760, 248.897],
  ["M9", 53.960, 32.897],
  ["M9", 53.960, 76.097],
  ["M9", 53.960, 119.297],
  ["M9", 53.960, 162.497],
  ["M9", 53.960, 205.697],
  ["M9", 53.960, 248.897],
  ["M9", 97.160, 32.897],
  ["M9", 97.160, 76.097],
  ["M9", 97.160, 119.297],
  ["M9", 97.160, 162.497],
  ["M9", 97.160, 205.697],
  ["M9", 97.160, 248.897],
  ["M9", 140.360, 32.897],
  ["M9", 140.360, 76.097],
  ["M9", 140.360, 119.297],
  ["M9", 140.360, 162.497],
  ["M9", 140.360, 205.697],
  ["M9", 140.360, 248.897],
  ["M9", 183.560, 32.897],
  ["M9", 183.560, 76.097],
  ["M9", 183.560, 119.297],
  ["M9", 183.560, 162.497],
  ["M9", 183.560, 205.697],
  ["M9", 183.560, 248.897],
  ["M9", 226.760, 32.897],
  ["M9", 226.760, 76.097],
  ["M9", 226.760, 119.297],
  ["M9", 226.760, 162.497],
  ["M9", 226.760, 205.697],
  ["M9", 226.760, 248.897],
  ["M9", 269.960, 32.897],
  ["M9", 269.960, 76.097],
  ["M9", 269.960, 119.297],
  ["M9", 269.960, 162.497],
  ["M9", 269.960, 205.697],
  ["M9", 269.960, 248.897],
  ["M9", 313.160, 32.897],
  ["M9", 313.160, 76.097],
  ["M9", 313.160, 119.297],
  ["M9", 313.160, 162.497],
  ["M9", 313.160, 205.697],
  ["M9", 313.160, 248.897],
  ["M9", 356.360, 32.897],
  ["M9", 356.360, 76.097],
  ["M9", 356.360, 119.297],
  ["M9", 356.360, 162.497],
  ["M9", 356.360, 205.697],
  ["M9", 356.360, 248.897],
  ["M9", 399.560, 32.897],
  ["M9", 399.560, 76.097],
  ["M9", 399.560, 119.297],
  ["M9", 399.560, 162.497],
  ["M9", 399.560, 205.697],
  ["M9", 399.560, 248.897],
  ["M9", 442.760, 32.897],
  ["M9", 442.760, 76.097],
  ["M9", 442.760, 119.297],
  ["M9", 442.760, 162.497],
  ["M9", 442.760, 205.697],
  ["M9", 442.760, 248.897],
  ["M9", 485.960, 32.897],
  ["M9", 485.960, 76.097],
  ["M9", 485.960, 119.297],
  ["M9", 485.960, 162.497],
  ["M9", 485.960, 205.697],
  ["M9", 485.960, 248.897],
  ["M9", 529.160, 32.897],
  ["M9", 529.160, 76.097],
  ["M9", 529.160, 119.297],
  ["M9", 529.160, 162.497],
  ["M9", 529.160, 205.697],
  ["M9", 529.160, 248.897],
]
sources.VSS = [
  ["M9", 7.160, 27.113],
  ["M9", 7.160, 70.313],
  ["M9", 7.160, 113.513],
  ["M9", 7.160, 156.713],
  ["M9", 7.160, 199.913],
  ["M9", 7.160, 243.113],
  ["M9", 50.360, 27.113],
  ["M9", 50.360, 70.313],
  ["M9", 50.360, 113.513],
  ["M9", 50.360, 156.713],
  ["M9", 50.360, 199.913],
  ["M9", 50.360, 243.113],
  ["M9", 93.560, 27.113],
  ["M9", 93.560, 70.313],
  ["M9", 93.560, 113.513],
  ["M9", 93.560, 156.713],
  ["M9", 93.560, 199.913],
  ["M9", 93.560, 243.113],
  ["M9", 136.760, 27.113],
  ["M9", 136.760, 70.313],
  ["M9", 136.760, 113.513],
  ["M9", 136.760, 156.713],
  ["M9", 136.760, 199.913],
  ["M9", 136.760, 243.113],
  ["M9", 179.960, 27.113],
  ["M9", 179.960, 70.313],
  ["M9", 179.960, 113.513],
  ["M9", 179.960, 156.713],
  ["M9", 179.960, 199.913],
  ["M9", 179.960, 243.113],
  ["M9", 223.160, 27.113],
  ["M9", 223.160, 70.313],
  ["M9", 223.160, 113.513],
  ["M9", 223.160, 156.713],
  ["M9", 223.160, 199.913],
  ["M9", 223.160, 243.113],
  ["M9", 266.360, 27.113],
  ["M9", 266.360, 70.313],
  ["M9", 266.360, 113.513],
  ["M9", 266.360, 156.713],
  ["M9", 266.360, 199.913],
  ["M9", 266.360, 243.113],
  ["M9", 309.560, 27.113],
  ["M9", 309.560, 70.313],
  ["M9", 309.560, 113.513],
  ["M9", 309.560, 156.713],
  ["M9", 309.560, 199.913],
  ["M9", 309.560, 243.113],
  ["M9", 352.760, 27.113],
  ["M9", 352.760, 70.313],
  ["M9", 352.760, 113.513],
  ["M9", 352.760, 156.713],
  ["M9", 352.760, 199.913],
  ["M9", 352.760, 243.113],
  ["M9", 395.960, 27.113],
  ["M9", 395.960, 70.313],
  ["M9", 395.960, 113.513],
  ["M9", 395.960, 156.713],
  ["M9", 395.960, 199.913],
  ["M9", 395.960, 243.113],
  ["M9", 439.160, 27.113],
  ["M9", 439.160, 70.313],
  ["M9", 439.160, 113.513],
  ["M9", 439.160, 156.713],
  ["M9", 439.160, 199.913],
  ["M9", 439.160, 243.113],
  ["M9", 482.360, 27.113],
  ["M9", 482.360, 70.313],
  ["M9", 482.360, 113.513],
  ["M9", 482.360, 156.713],
  ["M9", 482.360, 199.913],
  ["M9", 482.360, 243.113],
  ["M9", 525.560, 27.113],
  ["M9", 525.560, 70.313],
  ["M9", 525.560, 113.513],
  ["M9", 525.560, 156.713],
  ["M9", 525.560, 199.913],
  ["M9", 525.560, 243.113],
]
