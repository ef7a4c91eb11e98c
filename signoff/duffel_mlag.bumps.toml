# Bump feed points, written by flow/bumps.tcl from the M9 straps of the floorplan
[power]
sources.VDD = [
  ["M9", 43.660, 36.560],
  ["M9", 43.660, 40.560],
  ["M9", 43.660, 44.560],
  ["M9", 43.660, 48.560],
  ["M9", 38.260, 36.560],
  ["M9", 38.260, 40.560],
  ["M9", 38.260, 44.560],
  ["M9", 38.260, 48.560],
  ["M9", 32.860, 36.560],
  ["M9", 32.860, 40.560],
  ["M9", 32.860, 44.560],
  ["M9", 32.860, 48.560],
  ["M9", 43.660, 86.560],
  ["M9", 43.660, 90.560],
  ["M9", 43.660, 94.560],
  ["M9", 43.660, 98.560],
  ["M9", 38.260, 86.560],
  ["M9", 38.260, 90.560],
  ["M9", 38.260, 94.560],
  ["M9", 38.260, 98.560],
  ["M9", 32.860, 86.560],
  ["M9", 32.860, 90.560],
  ["M9", 32.860, 94.560],
  ["M9", 32.860, 98.560],
  ["M9", 43.660, 136.560],
  ["M9", 43.660, 140.560],
  ["M9", 43.660, 144.560],
  ["M9", 43.660, 148.560],
  ["M9", 38.260, 136.560],
  ["M9", 38.260, 140.560],
  ["M9", 38.260, 144.560],
  ["M9", 38.260, 148.560],
  ["M9", 32.860, 136.560],
  ["M9", 32.860, 140.560],
  ["M9", 32.860, 144.560],
  ["M9", 32.860, 148.560],
  ["M9", 43.660, 186.560],
  ["M9", 43.660, 190.560],
  ["M9", 43.660, 194.560],
  ["M9", 43.660, 198.560],
  ["M9", 38.260, 186.560],
  ["M9", 38.260, 190.560],
  ["M9", 38.260, 194.560],
  ["M9", 38.260, 198.560],
  ["M9", 32.860, 186.560],
  ["M9", 32.860, 190.560],
  ["M9", 32.860, 194.560],
  ["M9", 32.860, 198.560],
  ["M9", 43.660, 236.560],
  ["M9", 43.660, 240.560],
  ["M9", 43.660, 244.560],
  ["M9", 43.660, 248.560],
  ["M9", 38.260, 236.560],
  ["M9", 38.260, 240.560],
  ["M9", 38.260, 244.560],
  ["M9", 38.260, 248.560],
  ["M9", 32.860, 236.560],
  ["M9", 32.860, 240.560],
  ["M9", 32.860, 244.560],
  ["M9", 32.860, 248.560],
  ["M9", 97.170, 36.560],
  ["M9", 97.170, 40.560],
  ["M9", 97.170, 44.560],
  ["M9", 97.170, 48.560],
  ["M9", 92.260, 36.560],
  ["M9", 92.260, 40.560],
  ["M9", 92.260, 44.560],
  ["M9", 92.260, 48.560],
  ["M9", 86.860, 36.560],
  ["M9", 86.860, 40.560],
  ["M9", 86.860, 44.560],
  ["M9", 86.860, 48.560],
  ["M9", 81.870, 36.560],
  ["M9", 81.870, 40.560],
  ["M9", 81.870, 44.560],
  ["M9", 81.870, 48.560],
  ["M9", 97.170, 86.560],
  ["M9", 97.170, 90.560],
  ["M9", 97.170, 94.560],
  ["M9", 97.170, 98.560],
  ["M9", 92.260, 86.560],
  ["M9", 92.260, 90.560],
  ["M9", 92.260, 94.560],
  ["M9", 92.260, 98.560],
  ["M9", 86.860, 86.560],
  ["M9", 86.860, 90.560],
  ["M9", 86.860, 94.560],
  ["M9", 86.860, 98.560],
  ["M9", 81.870, 86.560],
  ["M9", 81.870, 90.560],
  ["M9", 81.870, 94.560],
  ["M9", 81.870, 98.560],
  ["M9", 97.170, 136.560],
  ["M9", 97.170, 140.560],
  ["M9", 97.170, 144.560],
  ["M9", 97.170, 148.560],
  ["M9", 92.260, 136.560],
  ["M9", 92.260, 140.560],
  ["M9", 92.260, 144.560],
  ["M9", 92.260, 148.560],
  ["M9", 86.860, 136.560],
  ["M9", 86.860, 140.560],
  ["M9", 86.860, 144.560],
  ["M9", 86.860, 148.560],
  ["M9", 81.870, 136.560],
  ["M9", 81.870, 140.560],
  ["M9", 81.870, 144.560],
  ["M9", 81.870, 148.560],
  ["M9", 97.170, 186.560],
  ["M9", 97.170, 190.560],
  ["M9", 97.170, 194.560],
  ["M9", 97.170, 198.560],
  ["M9", 92.260, 186.560],
  ["M9", 92.260, 190.560],
  ["M9", 92.260, 194.560],
  ["M9", 92.260, 198.560],
  ["M9", 86.860, 186.560],
  ["M9", 86.860, 190.560],
  ["M9", 86.860, 194.560],
  ["M9", 86.860, 198.560],
  ["M9", 81.870, 186.560],
  ["M9", 81.870, 190.560],
  ["M9", 81.870, 194.560],
  ["M9", 81.870, 198.560],
  ["M9", 97.170, 236.560],
  ["M9", 97.170, 240.560],
  ["M9", 97.170, 244.560],
  ["M9", 97.170, 248.560],
  ["M9", 92.260, 236.560],
  ["M9", 92.260, 240.560],
  ["M9", 92.260, 244.560],
  ["M9", 92.260, 248.560],
  ["M9", 86.860, 236.560],
  ["M9", 86.860, 240.560],
  ["M9", 86.860, 244.560],
  ["M9", 86.860, 248.560],
  ["M9", 81.870, 236.560],
  ["M9", 81.870, 240.560],
  ["M9", 81.870, 244.560],
  ["M9", 81.870, 248.560],
  ["M9", 146.260, 36.560],
  ["M9", 146.260, 40.560],
  ["M9", 146.260, 44.560],
  ["M9", 146.260, 48.560],
  ["M9", 140.860, 36.560],
  ["M9", 140.860, 40.560],
  ["M9", 140.860, 44.560],
  ["M9", 140.860, 48.560],
  ["M9", 135.460, 36.560],
  ["M9", 135.460, 40.560],
  ["M9", 135.460, 44.560],
  ["M9", 135.460, 48.560],
  ["M9", 146.260, 86.560],
  ["M9", 146.260, 90.560],
  ["M9", 146.260, 94.560],
  ["M9", 146.260, 98.560],
  ["M9", 140.860, 86.560],
  ["M9", 140.860, 90.560],
  ["M9", 140.860, 94.560],
  ["M9", 140.860, 98.560],
  ["M9", 135.460, 86.560],
  ["M9", 135.460, 90.560],
  ["M9", 135.460, 94.560],
  ["M9", 135.460, 98.560],
  ["M9", 146.260, 136.560],
  ["M9", 146.260, 140.560],
  ["M9", 146.260, 144.560],
  ["M9", 146.260, 148.560],
  ["M9", 140.860, 136.560],
  ["M9", 140.860, 140.560],
  ["M9", 140.860, 144.560],
  ["M9", 140.860, 148.560],
  ["M9", 135.460, 136.560],
  ["M9", 135.460, 140.560],
  ["M9", 135.460, 144.560],
  ["M9", 135.460, 148.560],
  ["M9", 146.260, 186.560],
  ["M9", 146.260, 190.560],
  ["M9", 146.260, 194.560],
  ["M9", 146.260, 198.560],
  ["M9", 140.860, 186.560],
  ["M9", 140.860, 190.560],
  ["M9", 140.860, 194.560],
  ["M9", 140.860, 198.560],
  ["M9", 135.460, 186.560],
  ["M9", 135.460, 190.560],
  ["M9", 135.460, 194.560],
  ["M9", 135.460, 198.560],
  ["M9", 146.260, 236.560],
  ["M9", 146.260, 240.560],
  ["M9", 146.260, 244.560],
  ["M9", 146.260, 248.560],
  ["M9", 140.860, 236.560],
  ["M9", 140.860, 240.560],
  ["M9", 140.860, 244.560],
  ["M9", 140.860, 248.560],
  ["M9", 135.460, 236.560],
  ["M9", 135.460, 240.560],
  ["M9", 135.460, 244.560],
  ["M9", 135.460, 248.560],
  ["M9", 194.860, 36.560],
  ["M9", 194.860, 40.560],
  ["M9", 194.860, 44.560],
  ["M9", 194.860, 48.560],
  ["M9", 189.460, 36.560],
  ["M9", 189.460, 40.560],
  ["M9", 189.460, 44.560],
  ["M9", 189.460, 48.560],
  ["M9", 184.060, 36.560],
  ["M9", 184.060, 40.560],
  ["M9", 184.060, 44.560],
  ["M9", 184.060, 48.560],
  ["M9", 194.860, 86.560],
  ["M9", 194.860, 90.560],
  ["M9", 194.860, 94.560],
  ["M9", 194.860, 98.560],
  ["M9", 189.460, 86.560],
  ["M9", 189.460, 90.560],
  ["M9", 189.460, 94.560],
  ["M9", 189.460, 98.560],
  ["M9", 184.060, 86.560],
  ["M9", 184.060, 90.560],
  ["M9", 184.060, 94.560],
  ["M9", 184.060, 98.560],
  ["M9", 194.860, 136.560],
  ["M9", 194.860, 140.560],
  ["M9", 194.860, 144.560],
  ["M9", 194.860, 148.560],
  ["M9", 189.460, 136.560],
  ["M9", 189.460, 140.560],
  ["M9", 189.460, 144.560],
  ["M9", 189.460, 148.560],
  ["M9", 184.060, 136.560],
  ["M9", 184.060, 140.560],
  ["M9", 184.060, 144.560],
  ["M9", 184.060, 148.560],
  ["M9", 194.860, 186.560],
  ["M9", 194.860, 190.560],
  ["M9", 194.860, 194.560],
  ["M9", 194.860, 198.560],
  ["M9", 189.460, 186.560],
  ["M9", 189.460, 190.560],
  ["M9", 189.460, 194.560],
  ["M9", 189.460, 198.560],
  ["M9", 184.060, 186.560],
  ["M9", 184.060, 190.560],
  ["M9", 184.060, 194.560],
  ["M9", 184.060, 198.560],
  ["M9", 194.860, 236.560],
  ["M9", 194.860, 240.560],
  ["M9", 194.860, 244.560],
  ["M9", 194.860, 248.560],
  ["M9", 189.460, 236.560],
  ["M9", 189.460, 240.560],
  ["M9", 189.460, 244.560],
  ["M9", 189.460, 248.560],
  ["M9", 184.060, 236.560],
  ["M9", 184.060, 240.560],
  ["M9", 184.060, 244.560],
  ["M9", 184.060, 248.560]
]
sources.VSS = [
  ["M9", 19.360, 11.560],
  ["M9", 19.360, 15.560],
  ["M9", 19.360, 19.560],
  ["M9", 19.360, 23.560],
  ["M9", 13.960, 11.560],
  ["M9", 13.960, 15.560],
  ["M9", 13.960, 19.560],
  ["M9", 13.960, 23.560],
  ["M9", 8.560, 11.560],
  ["M9", 8.560, 15.560],
  ["M9", 8.560, 19.560],
  ["M9", 8.560, 23.560],
  ["M9", 19.360, 61.560],
  ["M9", 19.360, 65.560],
  ["M9", 19.360, 69.560],
  ["M9", 19.360, 73.560],
  ["M9", 13.960, 61.560],
  ["M9", 13.960, 65.560],
  ["M9", 13.960, 69.560],
  ["M9", 13.960, 73.560],
  ["M9", 8.560, 61.560],
  ["M9", 8.560, 65.560],
  ["M9", 8.560, 69.560],
  ["M9", 8.560, 73.560],
  ["M9", 19.360, 111.560],
  ["M9", 19.360, 115.560],
  ["M9", 19.360, 119.560],
  ["M9", 19.360, 123.560],
  ["M9", 13.960, 111.560],
  ["M9", 13.960, 115.560],
  ["M9", 13.960, 119.560],
  ["M9", 13.960, 123.560],
  ["M9", 8.560, 111.560],
  ["M9", 8.560, 115.560],
  ["M9", 8.560, 119.560],
  ["M9", 8.560, 123.560],
  ["M9", 19.360, 161.560],
  ["M9", 19.360, 165.560],
  ["M9", 19.360, 169.560],
  ["M9", 19.360, 173.560],
  ["M9", 13.960, 161.560],
  ["M9", 13.960, 165.560],
  ["M9", 13.960, 169.560],
  ["M9", 13.960, 173.560],
  ["M9", 8.560, 161.560],
  ["M9", 8.560, 165.560],
  ["M9", 8.560, 169.560],
  ["M9", 8.560, 173.560],
  ["M9", 19.360, 211.560],
  ["M9", 19.360, 215.560],
  ["M9", 19.360, 219.560],
  ["M9", 19.360, 223.560],
  ["M9", 13.960, 211.560],
  ["M9", 13.960, 215.560],
  ["M9", 13.960, 219.560],
  ["M9", 13.960, 223.560],
  ["M9", 8.560, 211.560],
  ["M9", 8.560, 215.560],
  ["M9", 8.560, 219.560],
  ["M9", 8.560, 223.560],
  ["M9", 19.360, 261.560],
  ["M9", 19.360, 265.560],
  ["M9", 19.360, 269.560],
  ["M9", 19.360, 273.560],
  ["M9", 13.960, 261.560],
  ["M9", 13.960, 265.560],
  ["M9", 13.960, 269.560],
  ["M9", 13.960, 273.560],
  ["M9", 8.560, 261.560],
  ["M9", 8.560, 265.560],
  ["M9", 8.560, 269.560],
  ["M9", 8.560, 273.560],
  ["M9", 67.960, 11.560],
  ["M9", 67.960, 15.560],
  ["M9", 67.960, 19.560],
  ["M9", 67.960, 23.560],
  ["M9", 62.560, 11.560],
  ["M9", 62.560, 15.560],
  ["M9", 62.560, 19.560],
  ["M9", 62.560, 23.560],
  ["M9", 57.220, 11.560],
  ["M9", 57.220, 15.560],
  ["M9", 57.220, 19.560],
  ["M9", 57.220, 23.560],
  ["M9", 67.960, 61.560],
  ["M9", 67.960, 65.560],
  ["M9", 67.960, 69.560],
  ["M9", 67.960, 73.560],
  ["M9", 62.560, 61.560],
  ["M9", 62.560, 65.560],
  ["M9", 62.560, 69.560],
  ["M9", 62.560, 73.560],
  ["M9", 57.220, 61.560],
  ["M9", 57.220, 65.560],
  ["M9", 57.220, 69.560],
  ["M9", 57.220, 73.560],
  ["M9", 67.960, 111.560],
  ["M9", 67.960, 115.560],
  ["M9", 67.960, 119.560],
  ["M9", 67.960, 123.560],
  ["M9", 62.560, 111.560],
  ["M9", 62.560, 115.560],
  ["M9", 62.560, 119.560],
  ["M9", 62.560, 123.560],
  ["M9", 57.220, 111.560],
  ["M9", 57.220, 115.560],
  ["M9", 57.220, 119.560],
  ["M9", 57.220, 123.560],
  ["M9", 67.960, 161.560],
  ["M9", 67.960, 165.560],
  ["M9", 67.960, 169.560],
  ["M9", 67.960, 173.560],
  ["M9", 62.560, 161.560],
  ["M9", 62.560, 165.560],
  ["M9", 62.560, 169.560],
  ["M9", 62.560, 173.560],
  ["M9", 57.220, 161.560],
  ["M9", 57.220, 165.560],
  ["M9", 57.220, 169.560],
  ["M9", 57.220, 173.560],
  ["M9", 67.960, 211.560],
  ["M9", 67.960, 215.560],
  ["M9", 67.960, 219.560],
  ["M9", 67.960, 223.560],
  ["M9", 62.560, 211.560],
  ["M9", 62.560, 215.560],
  ["M9", 62.560, 219.560],
  ["M9", 62.560, 223.560],
  ["M9", 57.220, 211.560],
  ["M9", 57.220, 215.560],
  ["M9", 57.220, 219.560],
  ["M9", 57.220, 223.560],
  ["M9", 67.960, 261.560],
  ["M9", 67.960, 265.560],
  ["M9", 67.960, 269.560],
  ["M9", 67.960, 273.560],
  ["M9", 62.560, 261.560],
  ["M9", 62.560, 265.560],
  ["M9", 62.560, 269.560],
  ["M9", 62.560, 273.560],
  ["M9", 57.220, 261.560],
  ["M9", 57.220, 265.560],
  ["M9", 57.220, 269.560],
  ["M9", 57.220, 273.560],
  ["M9", 121.820, 11.560],
  ["M9", 121.820, 15.560],
  ["M9", 121.820, 19.560],
  ["M9", 121.820, 23.560],
  ["M9", 116.560, 11.560],
  ["M9", 116.560, 15.560],
  ["M9", 116.560, 19.560],
  ["M9", 116.560, 23.560],
  ["M9", 111.160, 11.560],
  ["M9", 111.160, 15.560],
  ["M9", 111.160, 19.560],
  ["M9", 111.160, 23.560],
  ["M9", 106.520, 11.560],
  ["M9", 106.520, 15.560],
  ["M9", 106.520, 19.560],
  ["M9", 106.520, 23.560],
  ["M9", 121.820, 61.560],
  ["M9", 121.820, 65.560],
  ["M9", 121.820, 69.560],
  ["M9", 121.820, 73.560],
  ["M9", 116.560, 61.560],
  ["M9", 116.560, 65.560],
  ["M9", 116.560, 69.560],
  ["M9", 116.560, 73.560],
  ["M9", 111.160, 61.560],
  ["M9", 111.160, 65.560],
  ["M9", 111.160, 69.560],
  ["M9", 111.160, 73.560],
  ["M9", 106.520, 61.560],
  ["M9", 106.520, 65.560],
  ["M9", 106.520, 69.560],
  ["M9", 106.520, 73.560],
  ["M9", 121.820, 111.560],
  ["M9", 121.820, 115.560],
  ["M9", 121.820, 119.560],
  ["M9", 121.820, 123.560],
  ["M9", 116.560, 111.560],
  ["M9", 116.560, 115.560],
  ["M9", 116.560, 119.560],
  ["M9", 116.560, 123.560],
  ["M9", 111.160, 111.560],
  ["M9", 111.160, 115.560],
  ["M9", 111.160, 119.560],
  ["M9", 111.160, 123.560],
  ["M9", 106.520, 111.560],
  ["M9", 106.520, 115.560],
  ["M9", 106.520, 119.560],
  ["M9", 106.520, 123.560],
  ["M9", 121.820, 161.560],
  ["M9", 121.820, 165.560],
  ["M9", 121.820, 169.560],
  ["M9", 121.820, 173.560],
  ["M9", 116.560, 161.560],
  ["M9", 116.560, 165.560],
  ["M9", 116.560, 169.560],
  ["M9", 116.560, 173.560],
  ["M9", 111.160, 161.560],
  ["M9", 111.160, 165.560],
  ["M9", 111.160, 169.560],
  ["M9", 111.160, 173.560],
  ["M9", 106.520, 161.560],
  ["M9", 106.520, 165.560],
  ["M9", 106.520, 169.560],
  ["M9", 106.520, 173.560],
  ["M9", 121.820, 211.560],
  ["M9", 121.820, 215.560],
  ["M9", 121.820, 219.560],
  ["M9", 121.820, 223.560],
  ["M9", 116.560, 211.560],
  ["M9", 116.560, 215.560],
  ["M9", 116.560, 219.560],
  ["M9", 116.560, 223.560],
  ["M9", 111.160, 211.560],
  ["M9", 111.160, 215.560],
  ["M9", 111.160, 219.560],
  ["M9", 111.160, 223.560],
  ["M9", 106.520, 211.560],
  ["M9", 106.520, 215.560],
  ["M9", 106.520, 219.560],
  ["M9", 106.520, 223.560],
  ["M9", 121.820, 261.560],
  ["M9", 121.820, 265.560],
  ["M9", 121.820, 269.560],
  ["M9", 121.820, 273.560],
  ["M9", 116.560, 261.560],
  ["M9", 116.560, 265.560],
  ["M9", 116.560, 269.560],
  ["M9", 116.560, 273.560],
  ["M9", 111.160, 261.560],
  ["M9", 111.160, 265.560],
  ["M9", 111.160, 269.560],
  ["M9", 111.160, 273.560],
  ["M9", 106.520, 261.560],
  ["M9", 106.520, 265.560],
  ["M9", 106.520, 269.560],
  ["M9", 106.520, 273.560],
  ["M9", 170.560, 11.560],
  ["M9", 170.560, 15.560],
  ["M9", 170.560, 19.560],
  ["M9", 170.560, 23.560],
  ["M9", 165.160, 11.560],
  ["M9", 165.160, 15.560],
  ["M9", 165.160, 19.560],
  ["M9", 165.160, 23.560],
  ["M9", 159.760, 11.560],
  ["M9", 159.760, 15.560],
  ["M9", 159.760, 19.560],
  ["M9", 159.760, 23.560],
  ["M9", 170.560, 61.560],
  ["M9", 170.560, 65.560],
  ["M9", 170.560, 69.560],
  ["M9", 170.560, 73.560],
  ["M9", 165.160, 61.560],
  ["M9", 165.160, 65.560],
  ["M9", 165.160, 69.560],
  ["M9", 165.160, 73.560],
  ["M9", 159.760, 61.560],
  ["M9", 159.760, 65.560],
  ["M9", 159.760, 69.560],
  ["M9", 159.760, 73.560],
  ["M9", 170.560, 111.560],
  ["M9", 170.560, 115.560],
  ["M9", 170.560, 119.560],
  ["M9", 170.560, 123.560],
  ["M9", 165.160, 111.560],
  ["M9", 165.160, 115.560],
  ["M9", 165.160, 119.560],
  ["M9", 165.160, 123.560],
  ["M9", 159.760, 111.560],
  ["M9", 159.760, 115.560],
  ["M9", 159.760, 119.560],
  ["M9", 159.760, 123.560],
  ["M9", 170.560, 161.560],
  ["M9", 170.560, 165.560],
  ["M9", 170.560, 169.560],
  ["M9", 170.560, 173.560],
  ["M9", 165.160, 161.560],
  ["M9", 165.160, 165.560],
  ["M9", 165.160, 169.560],
  ["M9", 165.160, 173.560],
  ["M9", 159.760, 161.560],
  ["M9", 159.760, 165.560],
  ["M9", 159.760, 169.560],
  ["M9", 159.760, 173.560],
  ["M9", 170.560, 211.560],
  ["M9", 170.560, 215.560],
  ["M9", 170.560, 219.560],
  ["M9", 170.560, 223.560],
  ["M9", 165.160, 211.560],
  ["M9", 165.160, 215.560],
  ["M9", 165.160, 219.560],
  ["M9", 165.160, 223.560],
  ["M9", 159.760, 211.560],
  ["M9", 159.760, 215.560],
  ["M9", 159.760, 219.560],
  ["M9", 159.760, 223.560],
  ["M9", 170.560, 261.560],
  ["M9", 170.560, 265.560],
  ["M9", 170.560, 269.560],
  ["M9", 170.560, 273.560],
  ["M9", 165.160, 261.560],
  ["M9", 165.160, 265.560],
  ["M9", 165.160, 269.560],
  ["M9", 165.160, 273.560],
  ["M9", 159.760, 261.560],
  ["M9", 159.760, 265.560],
  ["M9", 159.760, 269.560],
  ["M9", 159.760, 273.560],
  ["M9", 219.160, 11.560],
  ["M9", 219.160, 15.560],
  ["M9", 219.160, 19.560],
  ["M9", 219.160, 23.560],
  ["M9", 213.760, 11.560],
  ["M9", 213.760, 15.560],
  ["M9", 213.760, 19.560],
  ["M9", 213.760, 23.560],
  ["M9", 208.360, 11.560],
  ["M9", 208.360, 15.560],
  ["M9", 208.360, 19.560],
  ["M9", 208.360, 23.560],
  ["M9", 219.160, 61.560],
  ["M9", 219.160, 65.560],
  ["M9", 219.160, 69.560],
  ["M9", 219.160, 73.560],
  ["M9", 213.760, 61.560],
  ["M9", 213.760, 65.560],
  ["M9", 213.760, 69.560],
  ["M9", 213.760, 73.560],
  ["M9", 208.360, 61.560],
  ["M9", 208.360, 65.560],
  ["M9", 208.360, 69.560],
  ["M9", 208.360, 73.560],
  ["M9", 219.160, 111.560],
  ["M9", 219.160, 115.560],
  ["M9", 219.160, 119.560],
  ["M9", 219.160, 123.560],
  ["M9", 213.760, 111.560],
  ["M9", 213.760, 115.560],
  ["M9", 213.760, 119.560],
  ["M9", 213.760, 123.560],
  ["M9", 208.360, 111.560],
  ["M9", 208.360, 115.560],
  ["M9", 208.360, 119.560],
  ["M9", 208.360, 123.560],
  ["M9", 219.160, 161.560],
  ["M9", 219.160, 165.560],
  ["M9", 219.160, 169.560],
  ["M9", 219.160, 173.560],
  ["M9", 213.760, 161.560],
  ["M9", 213.760, 165.560],
  ["M9", 213.760, 169.560],
  ["M9", 213.760, 173.560],
  ["M9", 208.360, 161.560],
  ["M9", 208.360, 165.560],
  ["M9", 208.360, 169.560],
  ["M9", 208.360, 173.560],
  ["M9", 219.160, 211.560],
  ["M9", 219.160, 215.560],
  ["M9", 219.160, 219.560],
  ["M9", 219.160, 223.560],
  ["M9", 213.760, 211.560],
  ["M9", 213.760, 215.560],
  ["M9", 213.760, 219.560],
  ["M9", 213.760, 223.560],
  ["M9", 208.360, 211.560],
  ["M9", 208.360, 215.560],
  ["M9", 208.360, 219.560],
  ["M9", 208.360, 223.560],
  ["M9", 219.160, 261.560],
  ["M9", 219.160, 265.560],
  ["M9", 219.160, 269.560],
  ["M9", 219.160, 273.560],
  ["M9", 213.760, 261.560],
  ["M9", 213.760, 265.560],
  ["M9", 213.760, 269.560],
  ["M9", 213.760, 273.560],
  ["M9", 208.360, 261.560],
  ["M9", 208.360, 265.560],
  ["M9", 208.360, 269.560],
  ["M9", 208.360, 273.560]
]
