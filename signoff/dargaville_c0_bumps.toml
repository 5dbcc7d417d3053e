# Written by flow/top/bump_sources.py from the top's floorplan plan
# Die 150.93 by 496.26 um

[power]
sources.VDD = [
  ["M9", 7.6, 14.6],
  ["M9", 7.6, 21.6],
  ["M9", 7.6, 28.6],
  ["M9", 94.0, 14.6],
  ["M9", 94.0, 21.6],
  ["M9", 94.0, 28.6],
  ["M9", 50.8, 57.8],
  ["M9", 50.8, 64.8],
  ["M9", 50.8, 71.8],
  ["M9", 137.2, 57.8],
  ["M9", 137.2, 64.8],
  ["M9", 137.2, 71.8],
  ["M9", 7.6, 101.0],
  ["M9", 7.6, 108.0],
  ["M9", 7.6, 115.0],
  ["M9", 94.0, 101.0],
  ["M9", 94.0, 108.0],
  ["M9", 94.0, 115.0],
  ["M9", 50.8, 144.2],
  ["M9", 50.8, 151.2],
  ["M9", 50.8, 158.2],
  ["M9", 137.2, 144.2],
  ["M9", 137.2, 151.2],
  ["M9", 137.2, 158.2],
  ["M9", 7.6, 187.4],
  ["M9", 7.6, 194.4],
  ["M9", 7.6, 201.4],
  ["M9", 94.0, 187.4],
  ["M9", 94.0, 194.4],
  ["M9", 94.0, 201.4],
  ["M9", 50.8, 230.6],
  ["M9", 50.8, 237.6],
  ["M9", 50.8, 244.6],
  ["M9", 137.2, 230.6],
  ["M9", 137.2, 237.6],
  ["M9", 137.2, 244.6],
  ["M9", 7.6, 273.8],
  ["M9", 7.6, 280.8],
  ["M9", 7.6, 287.8],
  ["M9", 94.0, 273.8],
  ["M9", 94.0, 280.8],
  ["M9", 94.0, 287.8],
  ["M9", 50.8, 317.0],
  ["M9", 50.8, 324.0],
  ["M9", 50.8, 331.0],
  ["M9", 137.2, 317.0],
  ["M9", 137.2, 324.0],
  ["M9", 137.2, 331.0],
  ["M9", 7.6, 360.2],
  ["M9", 7.6, 367.2],
  ["M9", 7.6, 374.2],
  ["M9", 94.0, 360.2],
  ["M9", 94.0, 367.2],
  ["M9", 94.0, 374.2],
  ["M9", 50.8, 403.4],
  ["M9", 50.8, 410.4],
  ["M9", 50.8, 417.4],
  ["M9", 137.2, 403.4],
  ["M9", 137.2, 410.4],
  ["M9", 137.2, 417.4],
  ["M9", 7.6, 446.6],
  ["M9", 7.6, 453.6],
  ["M9", 7.6, 460.6],
  ["M9", 94.0, 446.6],
  ["M9", 94.0, 453.6],
  ["M9", 94.0, 460.6],
]
sources.VSS = [
  ["M9", 47.2, 14.6],
  ["M9", 47.2, 21.6],
  ["M9", 47.2, 28.6],
  ["M9", 133.6, 14.6],
  ["M9", 133.6, 21.6],
  ["M9", 133.6, 28.6],
  ["M9", 4.0, 57.8],
  ["M9", 4.0, 64.8],
  ["M9", 4.0, 71.8],
  ["M9", 90.4, 57.8],
  ["M9", 90.4, 64.8],
  ["M9", 90.4, 71.8],
  ["M9", 47.2, 101.0],
  ["M9", 47.2, 108.0],
  ["M9", 47.2, 115.0],
  ["M9", 133.6, 101.0],
  ["M9", 133.6, 108.0],
  ["M9", 133.6, 115.0],
  ["M9", 4.0, 144.2],
  ["M9", 4.0, 151.2],
  ["M9", 4.0, 158.2],
  ["M9", 90.4, 144.2],
  ["M9", 90.4, 151.2],
  ["M9", 90.4, 158.2],
  ["M9", 47.2, 187.4],
  ["M9", 47.2, 194.4],
  ["M9", 47.2, 201.4],
  ["M9", 133.6, 187.4],
  ["M9", 133.6, 194.4],
  ["M9", 133.6, 201.4],
  ["M9", 4.0, 230.6],
  ["M9", 4.0, 237.6],
  ["M9", 4.0, 244.6],
  ["M9", 90.4, 230.6],
  ["M9", 90.4, 237.6],
  ["M9", 90.4, 244.6],
  ["M9", 47.2, 273.8],
  ["M9", 47.2, 280.8],
  ["M9", 47.2, 287.8],
  ["M9", 133.6, 273.8],
  ["M9", 133.6, 280.8],
  ["M9", 133.6, 287.8],
  ["M9", 4.0, 317.0],
  ["M9", 4.0, 324.0],
  ["M9", 4.0, 331.0],
  ["M9", 90.4, 317.0],
  ["M9", 90.4, 324.0],
  ["M9", 90.4, 331.0],
  ["M9", 47.2, 360.2],
  ["M9", 47.2, 367.2],
  ["M9", 47.2, 374.2],
  ["M9", 133.6, 360.2],
  ["M9", 133.6, 367.2],
  ["M9", 133.6, 374.2],
  ["M9", 4.0, 403.4],
  ["M9", 4.0, 410.4],
  ["M9", 4.0, 417.4],
  ["M9", 90.4, 403.4],
  ["M9", 90.4, 410.4],
  ["M9", 90.4, 417.4],
  ["M9", 47.2, 446.6],
  ["M9", 47.2, 453.6],
  ["M9", 47.2, 460.6],
  ["M9", 133.6, 446.6],
  ["M9", 133.6, 453.6],
  ["M9", 133.6, 460.6],
]
