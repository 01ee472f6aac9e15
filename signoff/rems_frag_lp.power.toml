# Written by scripts/bump_sources.py from the layout's outline and grid.
# Bumps over the outline: 12 VDD, 7 VSS.
[power]
sources.VDD = [
  ["M9", 18.750, 19.667],
  ["M9", 18.750, 25.000],
  ["M9", 18.750, 30.333],
  ["M9", 25.000, 19.667],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 30.333],
  ["M9", 31.250, 19.667],
  ["M9", 31.250, 25.000],
  ["M9", 31.250, 30.333],
  ["M9", 18.750, 69.667],
  ["M9", 18.750, 75.000],
  ["M9", 18.750, 80.333],
  ["M9", 25.000, 69.667],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 80.333],
  ["M9", 31.250, 69.667],
  ["M9", 31.250, 75.000],
  ["M9", 31.250, 80.333],
  ["M9", 18.750, 119.667],
  ["M9", 18.750, 125.000],
  ["M9", 18.750, 130.333],
  ["M9", 25.000, 119.667],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 130.333],
  ["M9", 31.250, 119.667],
  ["M9", 31.250, 125.000],
  ["M9", 31.250, 130.333],
  ["M9", 18.750, 169.667],
  ["M9", 18.750, 175.000],
  ["M9", 18.750, 180.333],
  ["M9", 25.000, 169.667],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 180.333],
  ["M9", 31.250, 169.667],
  ["M9", 31.250, 175.000],
  ["M9", 31.250, 180.333],
  ["M9", 68.750, 19.667],
  ["M9", 68.750, 25.000],
  ["M9", 68.750, 30.333],
  ["M9", 75.000, 19.667],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 30.333],
  ["M9", 81.250, 19.667],
  ["M9", 81.250, 25.000],
  ["M9", 81.250, 30.333],
  ["M9", 68.750, 69.667],
  ["M9", 68.750, 75.000],
  ["M9", 68.750, 80.333],
  ["M9", 75.000, 69.667],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 80.333],
  ["M9", 81.250, 69.667],
  ["M9", 81.250, 75.000],
  ["M9", 81.250, 80.333],
  ["M9", 68.750, 119.667],
  ["M9", 68.750, 125.000],
  ["M9", 68.750, 130.333],
  ["M9", 75.000, 119.667],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 130.333],
  ["M9", 81.250, 119.667],
  ["M9", 81.250, 125.000],
  ["M9", 81.250, 130.333],
  ["M9", 68.750, 169.667],
  ["M9", 68.750, 175.000],
  ["M9", 68.750, 180.333],
  ["M9", 75.000, 169.667],
  ["M9", 75.000, 175.000],
  ["M9", 75.000, 180.333],
  ["M9", 81.250, 169.667],
  ["M9", 81.250, 175.000],
  ["M9", 81.250, 180.333],
  ["M9", 118.750, 19.667],
  ["M9", 118.750, 25.000],
  ["M9", 118.750, 30.333],
  ["M9", 125.000, 19.667],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 30.333],
  ["M9", 131.250, 19.667],
  ["M9", 131.250, 25.000],
  ["M9", 131.250, 30.333],
  ["M9", 118.750, 69.667],
  ["M9", 118.750, 75.000],
  ["M9", 118.750, 80.333],
  ["M9", 125.000, 69.667],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 80.333],
  ["M9", 131.250, 69.667],
  ["M9", 131.250, 75.000],
  ["M9", 131.250, 80.333],
  ["M9", 168.750, 19.667],
  ["M9", 168.750, 25.000],
  ["M9", 168.750, 30.333],
  ["M9", 175.000, 19.667],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 30.333],
  ["M9", 181.250, 19.667],
  ["M9", 181.250, 25.000],
  ["M9", 181.250, 30.333],
  ["M9", 168.750, 69.667],
  ["M9", 168.750, 75.000],
  ["M9", 168.750, 80.333],
  ["M9", 175.000, 69.667],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 80.333],
  ["M9", 181.250, 69.667],
  ["M9", 181.250, 75.000],
  ["M9", 181.250, 80.333],
]
sources.VSS = [
  ["M9", 43.750, 44.667],
  ["M9", 43.750, 50.000],
  ["M9", 43.750, 55.333],
  ["M9", 46.875, 44.667],
  ["M9", 46.875, 50.000],
  ["M9", 46.875, 55.333],
  ["M9", 50.000, 44.667],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 55.333],
  ["M9", 53.125, 44.667],
  ["M9", 53.125, 50.000],
  ["M9", 53.125, 55.333],
  ["M9", 56.250, 44.667],
  ["M9", 56.250, 50.000],
  ["M9", 56.250, 55.333],
  ["M9", 46.875, 94.667],
  ["M9", 46.875, 100.000],
  ["M9", 46.875, 105.333],
  ["M9", 50.000, 94.667],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 105.333],
  ["M9", 53.125, 94.667],
  ["M9", 53.125, 100.000],
  ["M9", 53.125, 105.333],
  ["M9", 46.875, 144.667],
  ["M9", 46.875, 150.000],
  ["M9", 46.875, 155.333],
  ["M9", 50.000, 144.667],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 155.333],
  ["M9", 53.125, 144.667],
  ["M9", 53.125, 150.000],
  ["M9", 53.125, 155.333],
  ["M9", 96.875, 44.667],
  ["M9", 96.875, 50.000],
  ["M9", 96.875, 55.333],
  ["M9", 100.000, 44.667],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 55.333],
  ["M9", 103.125, 44.667],
  ["M9", 103.125, 50.000],
  ["M9", 103.125, 55.333],
  ["M9", 96.875, 94.667],
  ["M9", 96.875, 100.000],
  ["M9", 96.875, 105.333],
  ["M9", 100.000, 94.667],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 105.333],
  ["M9", 103.125, 94.667],
  ["M9", 103.125, 100.000],
  ["M9", 103.125, 105.333],
  ["M9", 96.875, 144.667],
  ["M9", 96.875, 150.000],
  ["M9", 96.875, 155.333],
  ["M9", 100.000, 144.667],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 155.333],
  ["M9", 103.125, 144.667],
  ["M9", 103.125, 150.000],
  ["M9", 103.125, 155.333],
  ["M9", 146.875, 44.667],
  ["M9", 146.875, 50.000],
  ["M9", 146.875, 55.333],
  ["M9", 150.000, 44.667],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 55.333],
  ["M9", 153.125, 44.667],
  ["M9", 153.125, 50.000],
  ["M9", 153.125, 55.333],
]
