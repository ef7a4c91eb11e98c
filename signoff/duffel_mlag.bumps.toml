# Bump feed points, written by flow/bumps.tcl from the M9 straps of the floorplan
[power]
sources.VDD = [
  ["M9", 32.530, 19.000],
  ["M9", 32.530, 23.000],
  ["M9", 32.530, 27.000],
  ["M9", 32.530, 31.000],
  ["M9", 27.460, 19.000],
  ["M9", 27.460, 23.000],
  ["M9", 27.460, 27.000],
  ["M9", 27.460, 31.000],
  ["M9", 22.060, 19.000],
  ["M9", 22.060, 23.000],
  ["M9", 22.060, 27.000],
  ["M9", 22.060, 31.000],
  ["M9", 17.230, 19.000],
  ["M9", 17.230, 23.000],
  ["M9", 17.230, 27.000],
  ["M9", 17.230, 31.000],
  ["M9", 32.530, 69.000],
  ["M9", 32.530, 73.000],
  ["M9", 32.530, 77.000],
  ["M9", 32.530, 81.000],
  ["M9", 27.460, 69.000],
  ["M9", 27.460, 73.000],
  ["M9", 27.460, 77.000],
  ["M9", 27.460, 81.000],
  ["M9", 22.060, 69.000],
  ["M9", 22.060, 73.000],
  ["M9", 22.060, 77.000],
  ["M9", 22.060, 81.000],
  ["M9", 17.230, 69.000],
  ["M9", 17.230, 73.000],
  ["M9", 17.230, 77.000],
  ["M9", 17.230, 81.000],
  ["M9", 32.530, 119.000],
  ["M9", 32.530, 123.000],
  ["M9", 32.530, 127.000],
  ["M9", 32.530, 131.000],
  ["M9", 27.460, 119.000],
  ["M9", 27.460, 123.000],
  ["M9", 27.460, 127.000],
  ["M9", 27.460, 131.000],
  ["M9", 22.060, 119.000],
  ["M9", 22.060, 123.000],
  ["M9", 22.060, 127.000],
  ["M9", 22.060, 131.000],
  ["M9", 17.230, 119.000],
  ["M9", 17.230, 123.000],
  ["M9", 17.230, 127.000],
  ["M9", 17.230, 131.000],
  ["M9", 32.530, 169.000],
  ["M9", 32.530, 173.000],
  ["M9", 32.530, 177.000],
  ["M9", 32.530, 181.000],
  ["M9", 27.460, 169.000],
  ["M9", 27.460, 173.000],
  ["M9", 27.460, 177.000],
  ["M9", 27.460, 181.000],
  ["M9", 22.060, 169.000],
  ["M9", 22.060, 173.000],
  ["M9", 22.060, 177.000],
  ["M9", 22.060, 181.000],
  ["M9", 17.230, 169.000],
  ["M9", 17.230, 173.000],
  ["M9", 17.230, 177.000],
  ["M9", 17.230, 181.000],
  ["M9", 32.530, 219.000],
  ["M9", 32.530, 223.000],
  ["M9", 32.530, 227.000],
  ["M9", 32.530, 231.000],
  ["M9", 27.460, 219.000],
  ["M9", 27.460, 223.000],
  ["M9", 27.460, 227.000],
  ["M9", 27.460, 231.000],
  ["M9", 22.060, 219.000],
  ["M9", 22.060, 223.000],
  ["M9", 22.060, 227.000],
  ["M9", 22.060, 231.000],
  ["M9", 17.230, 219.000],
  ["M9", 17.230, 223.000],
  ["M9", 17.230, 227.000],
  ["M9", 17.230, 231.000],
  ["M9", 32.530, 269.000],
  ["M9", 32.530, 273.000],
  ["M9", 32.530, 277.000],
  ["M9", 32.530, 281.000],
  ["M9", 27.460, 269.000],
  ["M9", 27.460, 273.000],
  ["M9", 27.460, 277.000],
  ["M9", 27.460, 281.000],
  ["M9", 22.060, 269.000],
  ["M9", 22.060, 273.000],
  ["M9", 22.060, 277.000],
  ["M9", 22.060, 281.000],
  ["M9", 17.230, 269.000],
  ["M9", 17.230, 273.000],
  ["M9", 17.230, 277.000],
  ["M9", 17.230, 281.000],
  ["M9", 81.460, 19.000],
  ["M9", 81.460, 23.000],
  ["M9", 81.460, 27.000],
  ["M9", 81.460, 31.000],
  ["M9", 76.060, 19.000],
  ["M9", 76.060, 23.000],
  ["M9", 76.060, 27.000],
  ["M9", 76.060, 31.000],
  ["M9", 70.660, 19.000],
  ["M9", 70.660, 23.000],
  ["M9", 70.660, 27.000],
  ["M9", 70.660, 31.000],
  ["M9", 81.460, 69.000],
  ["M9", 81.460, 73.000],
  ["M9", 81.460, 77.000],
  ["M9", 81.460, 81.000],
  ["M9", 76.060, 69.000],
  ["M9", 76.060, 73.000],
  ["M9", 76.060, 77.000],
  ["M9", 76.060, 81.000],
  ["M9", 70.660, 69.000],
  ["M9", 70.660, 73.000],
  ["M9", 70.660, 77.000],
  ["M9", 70.660, 81.000],
  ["M9", 81.460, 119.000],
  ["M9", 81.460, 123.000],
  ["M9", 81.460, 127.000],
  ["M9", 81.460, 131.000],
  ["M9", 76.060, 119.000],
  ["M9", 76.060, 123.000],
  ["M9", 76.060, 127.000],
  ["M9", 76.060, 131.000],
  ["M9", 70.660, 119.000],
  ["M9", 70.660, 123.000],
  ["M9", 70.660, 127.000],
  ["M9", 70.660, 131.000],
  ["M9", 81.460, 169.000],
  ["M9", 81.460, 173.000],
  ["M9", 81.460, 177.000],
  ["M9", 81.460, 181.000],
  ["M9", 76.060, 169.000],
  ["M9", 76.060, 173.000],
  ["M9", 76.060, 177.000],
  ["M9", 76.060, 181.000],
  ["M9", 70.660, 169.000],
  ["M9", 70.660, 173.000],
  ["M9", 70.660, 177.000],
  ["M9", 70.660, 181.000],
  ["M9", 81.460, 219.000],
  ["M9", 81.460, 223.000],
  ["M9", 81.460, 227.000],
  ["M9", 81.460, 231.000],
  ["M9", 76.060, 219.000],
  ["M9", 76.060, 223.000],
  ["M9", 76.060, 227.000],
  ["M9", 76.060, 231.000],
  ["M9", 70.660, 219.000],
  ["M9", 70.660, 223.000],
  ["M9", 70.660, 227.000],
  ["M9", 70.660, 231.000],
  ["M9", 81.460, 269.000],
  ["M9", 81.460, 273.000],
  ["M9", 81.460, 277.000],
  ["M9", 81.460, 281.000],
  ["M9", 76.060, 269.000],
  ["M9", 76.060, 273.000],
  ["M9", 76.060, 277.000],
  ["M9", 76.060, 281.000],
  ["M9", 70.660, 269.000],
  ["M9", 70.660, 273.000],
  ["M9", 70.660, 277.000],
  ["M9", 70.660, 281.000],
  ["M9", 130.060, 19.000],
  ["M9", 130.060, 23.000],
  ["M9", 130.060, 27.000],
  ["M9", 130.060, 31.000],
  ["M9", 124.660, 19.000],
  ["M9", 124.660, 23.000],
  ["M9", 124.660, 27.000],
  ["M9", 124.660, 31.000],
  ["M9", 119.260, 19.000],
  ["M9", 119.260, 23.000],
  ["M9", 119.260, 27.000],
  ["M9", 119.260, 31.000],
  ["M9", 130.060, 69.000],
  ["M9", 130.060, 73.000],
  ["M9", 130.060, 77.000],
  ["M9", 130.060, 81.000],
  ["M9", 124.660, 69.000],
  ["M9", 124.660, 73.000],
  ["M9", 124.660, 77.000],
  ["M9", 124.660, 81.000],
  ["M9", 119.260, 69.000],
  ["M9", 119.260, 73.000],
  ["M9", 119.260, 77.000],
  ["M9", 119.260, 81.000],
  ["M9", 130.060, 119.000],
  ["M9", 130.060, 123.000],
  ["M9", 130.060, 127.000],
  ["M9", 130.060, 131.000],
  ["M9", 124.660, 119.000],
  ["M9", 124.660, 123.000],
  ["M9", 124.660, 127.000],
  ["M9", 124.660, 131.000],
  ["M9", 119.260, 119.000],
  ["M9", 119.260, 123.000],
  ["M9", 119.260, 127.000],
  ["M9", 119.260, 131.000],
  ["M9", 130.060, 169.000],
  ["M9", 130.060, 173.000],
  ["M9", 130.060, 177.000],
  ["M9", 130.060, 181.000],
  ["M9", 124.660, 169.000],
  ["M9", 124.660, 173.000],
  ["M9", 124.660, 177.000],
  ["M9", 124.660, 181.000],
  ["M9", 119.260, 169.000],
  ["M9", 119.260, 173.000],
  ["M9", 119.260, 177.000],
  ["M9", 119.260, 181.000],
  ["M9", 130.060, 219.000],
  ["M9", 130.060, 223.000],
  ["M9", 130.060, 227.000],
  ["M9", 130.060, 231.000],
  ["M9", 124.660, 219.000],
  ["M9", 124.660, 223.000],
  ["M9", 124.660, 227.000],
  ["M9", 124.660, 231.000],
  ["M9", 119.260, 219.000],
  ["M9", 119.260, 223.000],
  ["M9", 119.260, 227.000],
  ["M9", 119.260, 231.000],
  ["M9", 130.060, 269.000],
  ["M9", 130.060, 273.000],
  ["M9", 130.060, 277.000],
  ["M9", 130.060, 281.000],
  ["M9", 124.660, 269.000],
  ["M9", 124.660, 273.000],
  ["M9", 124.660, 277.000],
  ["M9", 124.660, 281.000],
  ["M9", 119.260, 269.000],
  ["M9", 119.260, 273.000],
  ["M9", 119.260, 277.000],
  ["M9", 119.260, 281.000],
  ["M9", 178.660, 19.000],
  ["M9", 178.660, 23.000],
  ["M9", 178.660, 27.000],
  ["M9", 178.660, 31.000],
  ["M9", 173.260, 19.000],
  ["M9", 173.260, 23.000],
  ["M9", 173.260, 27.000],
  ["M9", 173.260, 31.000],
  ["M9", 167.860, 19.000],
  ["M9", 167.860, 23.000],
  ["M9", 167.860, 27.000],
  ["M9", 167.860, 31.000],
  ["M9", 178.660, 69.000],
  ["M9", 178.660, 73.000],
  ["M9", 178.660, 77.000],
  ["M9", 178.660, 81.000],
  ["M9", 173.260, 69.000],
  ["M9", 173.260, 73.000],
  ["M9", 173.260, 77.000],
  ["M9", 173.260, 81.000],
  ["M9", 167.860, 69.000],
  ["M9", 167.860, 73.000],
  ["M9", 167.860, 77.000],
  ["M9", 167.860, 81.000],
  ["M9", 178.660, 119.000],
  ["M9", 178.660, 123.000],
  ["M9", 178.660, 127.000],
  ["M9", 178.660, 131.000],
  ["M9", 173.260, 119.000],
  ["M9", 173.260, 123.000],
  ["M9", 173.260, 127.000],
  ["M9", 173.260, 131.000],
  ["M9", 167.860, 119.000],
  ["M9", 167.860, 123.000],
  ["M9", 167.860, 127.000],
  ["M9", 167.860, 131.000],
  ["M9", 178.660, 169.000],
  ["M9", 178.660, 173.000],
  ["M9", 178.660, 177.000],
  ["M9", 178.660, 181.000],
  ["M9", 173.260, 169.000],
  ["M9", 173.260, 173.000],
  ["M9", 173.260, 177.000],
  ["M9", 173.260, 181.000],
  ["M9", 167.860, 169.000],
  ["M9", 167.860, 173.000],
  ["M9", 167.860, 177.000],
  ["M9", 167.860, 181.000],
  ["M9", 178.660, 219.000],
  ["M9", 178.660, 223.000],
  ["M9", 178.660, 227.000],
  ["M9", 178.660, 231.000],
  ["M9", 173.260, 219.000],
  ["M9", 173.260, 223.000],
  ["M9", 173.260, 227.000],
  ["M9", 173.260, 231.000],
  ["M9", 167.860, 219.000],
  ["M9", 167.860, 223.000],
  ["M9", 167.860, 227.000],
  ["M9", 167.860, 231.000],
  ["M9", 178.660, 269.000],
  ["M9", 178.660, 273.000],
  ["M9", 178.660, 277.000],
  ["M9", 178.660, 281.000],
  ["M9", 173.260, 269.000],
  ["M9", 173.260, 273.000],
  ["M9", 173.260, 277.000],
  ["M9", 173.260, 281.000],
  ["M9", 167.860, 269.000],
  ["M9", 167.860, 273.000],
  ["M9", 167.860, 277.000],
  ["M9", 167.860, 281.000],
  ["M9", 221.860, 19.000],
  ["M9", 221.860, 23.000],
  ["M9", 221.860, 27.000],
  ["M9", 221.860, 31.000],
  ["M9", 217.130, 19.000],
  ["M9", 217.130, 23.000],
  ["M9", 217.130, 27.000],
  ["M9", 217.130, 31.000],
  ["M9", 221.860, 69.000],
  ["M9", 221.860, 73.000],
  ["M9", 221.860, 77.000],
  ["M9", 221.860, 81.000],
  ["M9", 217.130, 69.000],
  ["M9", 217.130, 73.000],
  ["M9", 217.130, 77.000],
  ["M9", 217.130, 81.000],
  ["M9", 221.860, 119.000],
  ["M9", 221.860, 123.000],
  ["M9", 221.860, 127.000],
  ["M9", 221.860, 131.000],
  ["M9", 217.130, 119.000],
  ["M9", 217.130, 123.000],
  ["M9", 217.130, 127.000],
  ["M9", 217.130, 131.000],
  ["M9", 221.860, 169.000],
  ["M9", 221.860, 173.000],
  ["M9", 221.860, 177.000],
  ["M9", 221.860, 181.000],
  ["M9", 217.130, 169.000],
  ["M9", 217.130, 173.000],
  ["M9", 217.130, 177.000],
  ["M9", 217.130, 181.000],
  ["M9", 221.860, 219.000],
  ["M9", 221.860, 223.000],
  ["M9", 221.860, 227.000],
  ["M9", 221.860, 231.000],
  ["M9", 217.130, 219.000],
  ["M9", 217.130, 223.000],
  ["M9", 217.130, 227.000],
  ["M9", 217.130, 231.000],
  ["M9", 221.860, 269.000],
  ["M9", 221.860, 273.000],
  ["M9", 221.860, 277.000],
  ["M9", 221.860, 281.000],
  ["M9", 217.130, 269.000],
  ["M9", 217.130, 273.000],
  ["M9", 217.130, 277.000],
  ["M9", 217.130, 281.000]
]
sources.VSS = [
  ["M9", 57.160, 44.000],
  ["M9", 57.160, 48.000],
  ["M9", 57.160, 52.000],
  ["M9", 57.160, 56.000],
  ["M9", 51.760, 44.000],
  ["M9", 51.760, 48.000],
  ["M9", 51.760, 52.000],
  ["M9", 51.760, 56.000],
  ["M9", 46.360, 44.000],
  ["M9", 46.360, 48.000],
  ["M9", 46.360, 52.000],
  ["M9", 46.360, 56.000],
  ["M9", 57.160, 94.000],
  ["M9", 57.160, 98.000],
  ["M9", 57.160, 102.000],
  ["M9", 57.160, 106.000],
  ["M9", 51.760, 94.000],
  ["M9", 51.760, 98.000],
  ["M9", 51.760, 102.000],
  ["M9", 51.760, 106.000],
  ["M9", 46.360, 94.000],
  ["M9", 46.360, 98.000],
  ["M9", 46.360, 102.000],
  ["M9", 46.360, 106.000],
  ["M9", 57.160, 144.000],
  ["M9", 57.160, 148.000],
  ["M9", 57.160, 152.000],
  ["M9", 57.160, 156.000],
  ["M9", 51.760, 144.000],
  ["M9", 51.760, 148.000],
  ["M9", 51.760, 152.000],
  ["M9", 51.760, 156.000],
  ["M9", 46.360, 144.000],
  ["M9", 46.360, 148.000],
  ["M9", 46.360, 152.000],
  ["M9", 46.360, 156.000],
  ["M9", 57.160, 194.000],
  ["M9", 57.160, 198.000],
  ["M9", 57.160, 202.000],
  ["M9", 57.160, 206.000],
  ["M9", 51.760, 194.000],
  ["M9", 51.760, 198.000],
  ["M9", 51.760, 202.000],
  ["M9", 51.760, 206.000],
  ["M9", 46.360, 194.000],
  ["M9", 46.360, 198.000],
  ["M9", 46.360, 202.000],
  ["M9", 46.360, 206.000],
  ["M9", 57.160, 244.000],
  ["M9", 57.160, 248.000],
  ["M9", 57.160, 252.000],
  ["M9", 57.160, 256.000],
  ["M9", 51.760, 244.000],
  ["M9", 51.760, 248.000],
  ["M9", 51.760, 252.000],
  ["M9", 51.760, 256.000],
  ["M9", 46.360, 244.000],
  ["M9", 46.360, 248.000],
  ["M9", 46.360, 252.000],
  ["M9", 46.360, 256.000],
  ["M9", 105.760, 44.000],
  ["M9", 105.760, 48.000],
  ["M9", 105.760, 52.000],
  ["M9", 105.760, 56.000],
  ["M9", 100.360, 44.000],
  ["M9", 100.360, 48.000],
  ["M9", 100.360, 52.000],
  ["M9", 100.360, 56.000],
  ["M9", 94.960, 44.000],
  ["M9", 94.960, 48.000],
  ["M9", 94.960, 52.000],
  ["M9", 94.960, 56.000],
  ["M9", 105.760, 94.000],
  ["M9", 105.760, 98.000],
  ["M9", 105.760, 102.000],
  ["M9", 105.760, 106.000],
  ["M9", 100.360, 94.000],
  ["M9", 100.360, 98.000],
  ["M9", 100.360, 102.000],
  ["M9", 100.360, 106.000],
  ["M9", 94.960, 94.000],
  ["M9", 94.960, 98.000],
  ["M9", 94.960, 102.000],
  ["M9", 94.960, 106.000],
  ["M9", 105.760, 144.000],
  ["M9", 105.760, 148.000],
  ["M9", 105.760, 152.000],
  ["M9", 105.760, 156.000],
  ["M9", 100.360, 144.000],
  ["M9", 100.360, 148.000],
  ["M9", 100.360, 152.000],
  ["M9", 100.360, 156.000],
  ["M9", 94.960, 144.000],
  ["M9", 94.960, 148.000],
  ["M9", 94.960, 152.000],
  ["M9", 94.960, 156.000],
  ["M9", 105.760, 194.000],
  ["M9", 105.760, 198.000],
  ["M9", 105.760, 202.000],
  ["M9", 105.760, 206.000],
  ["M9", 100.360, 194.000],
  ["M9", 100.360, 198.000],
  ["M9", 100.360, 202.000],
  ["M9", 100.360, 206.000],
  ["M9", 94.960, 194.000],
  ["M9", 94.960, 198.000],
  ["M9", 94.960, 202.000],
  ["M9", 94.960, 206.000],
  ["M9", 105.760, 244.000],
  ["M9", 105.760, 248.000],
  ["M9", 105.760, 252.000],
  ["M9", 105.760, 256.000],
  ["M9", 100.360, 244.000],
  ["M9", 100.360, 248.000],
  ["M9", 100.360, 252.000],
  ["M9", 100.360, 256.000],
  ["M9", 94.960, 244.000],
  ["M9", 94.960, 248.000],
  ["M9", 94.960, 252.000],
  ["M9", 94.960, 256.000],
  ["M9", 154.360, 44.000],
  ["M9", 154.360, 48.000],
  ["M9", 154.360, 52.000],
  ["M9", 154.360, 56.000],
  ["M9", 148.960, 44.000],
  ["M9", 148.960, 48.000],
  ["M9", 148.960, 52.000],
  ["M9", 148.960, 56.000],
  ["M9", 143.560, 44.000],
  ["M9", 143.560, 48.000],
  ["M9", 143.560, 52.000],
  ["M9", 143.560, 56.000],
  ["M9", 154.360, 94.000],
  ["M9", 154.360, 98.000],
  ["M9", 154.360, 102.000],
  ["M9", 154.360, 106.000],
  ["M9", 148.960, 94.000],
  ["M9", 148.960, 98.000],
  ["M9", 148.960, 102.000],
  ["M9", 148.960, 106.000],
  ["M9", 143.560, 94.000],
  ["M9", 143.560, 98.000],
  ["M9", 143.560, 102.000],
  ["M9", 143.560, 106.000],
  ["M9", 154.360, 144.000],
  ["M9", 154.360, 148.000],
  ["M9", 154.360, 152.000],
  ["M9", 154.360, 156.000],
  ["M9", 148.960, 144.000],
  ["M9", 148.960, 148.000],
  ["M9", 148.960, 152.000],
  ["M9", 148.960, 156.000],
  ["M9", 143.560, 144.000],
  ["M9", 143.560, 148.000],
  ["M9", 143.560, 152.000],
  ["M9", 143.560, 156.000],
  ["M9", 154.360, 194.000],
  ["M9", 154.360, 198.000],
  ["M9", 154.360, 202.000],
  ["M9", 154.360, 206.000],
  ["M9", 148.960, 194.000],
  ["M9", 148.960, 198.000],
  ["M9", 148.960, 202.000],
  ["M9", 148.960, 206.000],
  ["M9", 143.560, 194.000],
  ["M9", 143.560, 198.000],
  ["M9", 143.560, 202.000],
  ["M9", 143.560, 206.000],
  ["M9", 154.360, 244.000],
  ["M9", 154.360, 248.000],
  ["M9", 154.360, 252.000],
  ["M9", 154.360, 256.000],
  ["M9", 148.960, 244.000],
  ["M9", 148.960, 248.000],
  ["M9", 148.960, 252.000],
  ["M9", 148.960, 256.000],
  ["M9", 143.560, 244.000],
  ["M9", 143.560, 248.000],
  ["M9", 143.560, 252.000],
  ["M9", 143.560, 256.000],
  ["M9", 207.780, 44.000],
  ["M9", 207.780, 48.000],
  ["M9", 207.780, 52.000],
  ["M9", 207.780, 56.000],
  ["M9", 202.960, 44.000],
  ["M9", 202.960, 48.000],
  ["M9", 202.960, 52.000],
  ["M9", 202.960, 56.000],
  ["M9", 197.560, 44.000],
  ["M9", 197.560, 48.000],
  ["M9", 197.560, 52.000],
  ["M9", 197.560, 56.000],
  ["M9", 192.480, 44.000],
  ["M9", 192.480, 48.000],
  ["M9", 192.480, 52.000],
  ["M9", 192.480, 56.000],
  ["M9", 207.780, 94.000],
  ["M9", 207.780, 98.000],
  ["M9", 207.780, 102.000],
  ["M9", 207.780, 106.000],
  ["M9", 202.960, 94.000],
  ["M9", 202.960, 98.000],
  ["M9", 202.960, 102.000],
  ["M9", 202.960, 106.000],
  ["M9", 197.560, 94.000],
  ["M9", 197.560, 98.000],
  ["M9", 197.560, 102.000],
  ["M9", 197.560, 106.000],
  ["M9", 192.480, 94.000],
  ["M9", 192.480, 98.000],
  ["M9", 192.480, 102.000],
  ["M9", 192.480, 106.000],
  ["M9", 207.780, 144.000],
  ["M9", 207.780, 148.000],
  ["M9", 207.780, 152.000],
  ["M9", 207.780, 156.000],
  ["M9", 202.960, 144.000],
  ["M9", 202.960, 148.000],
  ["M9", 202.960, 152.000],
  ["M9", 202.960, 156.000],
  ["M9", 197.560, 144.000],
  ["M9", 197.560, 148.000],
  ["M9", 197.560, 152.000],
  ["M9", 197.560, 156.000],
  ["M9", 192.480, 144.000],
  ["M9", 192.480, 148.000],
  ["M9", 192.480, 152.000],
  ["M9", 192.480, 156.000],
  ["M9", 207.780, 194.000],
  ["M9", 207.780, 198.000],
  ["M9", 207.780, 202.000],
  ["M9", 207.780, 206.000],
  ["M9", 202.960, 194.000],
  ["M9", 202.960, 198.000],
  ["M9", 202.960, 202.000],
  ["M9", 202.960, 206.000],
  ["M9", 197.560, 194.000],
  ["M9", 197.560, 198.000],
  ["M9", 197.560, 202.000],
  ["M9", 197.560, 206.000],
  ["M9", 192.480, 194.000],
  ["M9", 192.480, 198.000],
  ["M9", 192.480, 202.000],
  ["M9", 192.480, 206.000],
  ["M9", 207.780, 244.000],
  ["M9", 207.780, 248.000],
  ["M9", 207.780, 252.000],
  ["M9", 207.780, 256.000],
  ["M9", 202.960, 244.000],
  ["M9", 202.960, 248.000],
  ["M9", 202.960, 252.000],
  ["M9", 202.960, 256.000],
  ["M9", 197.560, 244.000],
  ["M9", 197.560, 248.000],
  ["M9", 197.560, 252.000],
  ["M9", 197.560, 256.000],
  ["M9", 192.480, 244.000],
  ["M9", 192.480, 248.000],
  ["M9", 192.480, 252.000],
  ["M9", 192.480, 256.000]
]
