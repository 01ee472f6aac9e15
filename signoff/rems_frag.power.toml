# Written by scripts/bump_sources.py from the layout's outline and grid.
# Bumps over the outline: 12 VDD, 7 VSS.
[power]
sources.VDD = [
  ["M9", 32.143, 19.667],
  ["M9", 32.143, 25.000],
  ["M9", 32.143, 30.333],
  ["M9", 25.000, 19.667],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 30.333],
  ["M9", 17.857, 19.667],
  ["M9", 17.857, 25.000],
  ["M9", 17.857, 30.333],
  ["M9", 32.143, 69.667],
  ["M9", 32.143, 75.000],
  ["M9", 32.143, 80.333],
  ["M9", 25.000, 69.667],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 80.333],
  ["M9", 17.857, 69.667],
  ["M9", 17.857, 75.000],
  ["M9", 17.857, 80.333],
  ["M9", 32.143, 119.667],
  ["M9", 32.143, 125.000],
  ["M9", 32.143, 130.333],
  ["M9", 25.000, 119.667],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 130.333],
  ["M9", 17.857, 119.667],
  ["M9", 17.857, 125.000],
  ["M9", 17.857, 130.333],
  ["M9", 32.143, 169.667],
  ["M9", 32.143, 175.000],
  ["M9", 32.143, 180.333],
  ["M9", 25.000, 169.667],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 180.333],
  ["M9", 17.857, 169.667],
  ["M9", 17.857, 175.000],
  ["M9", 17.857, 180.333],
  ["M9", 82.144, 19.667],
  ["M9", 82.144, 25.000],
  ["M9", 82.144, 30.333],
  ["M9", 75.001, 19.667],
  ["M9", 75.001, 25.000],
  ["M9", 75.001, 30.333],
  ["M9", 67.858, 19.667],
  ["M9", 67.858, 25.000],
  ["M9", 67.858, 30.333],
  ["M9", 82.144, 69.667],
  ["M9", 82.144, 75.000],
  ["M9", 82.144, 80.333],
  ["M9", 75.001, 69.667],
  ["M9", 75.001, 75.000],
  ["M9", 75.001, 80.333],
  ["M9", 67.858, 69.667],
  ["M9", 67.858, 75.000],
  ["M9", 67.858, 80.333],
  ["M9", 82.144, 119.667],
  ["M9", 82.144, 125.000],
  ["M9", 82.144, 130.333],
  ["M9", 75.001, 119.667],
  ["M9", 75.001, 125.000],
  ["M9", 75.001, 130.333],
  ["M9", 67.858, 119.667],
  ["M9", 67.858, 125.000],
  ["M9", 67.858, 130.333],
  ["M9", 82.144, 169.667],
  ["M9", 82.144, 175.000],
  ["M9", 82.144, 180.333],
  ["M9", 75.001, 169.667],
  ["M9", 75.001, 175.000],
  ["M9", 75.001, 180.333],
  ["M9", 67.858, 169.667],
  ["M9", 67.858, 175.000],
  ["M9", 67.858, 180.333],
  ["M9", 132.145, 19.667],
  ["M9", 132.145, 25.000],
  ["M9", 132.145, 30.333],
  ["M9", 125.002, 19.667],
  ["M9", 125.002, 25.000],
  ["M9", 125.002, 30.333],
  ["M9", 117.859, 19.667],
  ["M9", 117.859, 25.000],
  ["M9", 117.859, 30.333],
  ["M9", 132.145, 69.667],
  ["M9", 132.145, 75.000],
  ["M9", 132.145, 80.333],
  ["M9", 125.002, 69.667],
  ["M9", 125.002, 75.000],
  ["M9", 125.002, 80.333],
  ["M9", 117.859, 69.667],
  ["M9", 117.859, 75.000],
  ["M9", 117.859, 80.333],
  ["M9", 182.146, 19.667],
  ["M9", 182.146, 25.000],
  ["M9", 182.146, 30.333],
  ["M9", 175.003, 19.667],
  ["M9", 175.003, 25.000],
  ["M9", 175.003, 30.333],
  ["M9", 167.860, 19.667],
  ["M9", 167.860, 25.000],
  ["M9", 167.860, 30.333],
  ["M9", 182.146, 69.667],
  ["M9", 182.146, 75.000],
  ["M9", 182.146, 80.333],
  ["M9", 175.003, 69.667],
  ["M9", 175.003, 75.000],
  ["M9", 175.003, 80.333],
  ["M9", 167.860, 69.667],
  ["M9", 167.860, 75.000],
  ["M9", 167.860, 80.333],
]
sources.VSS = [
  ["M9", 57.143, 44.667],
  ["M9", 57.143, 50.000],
  ["M9", 57.143, 55.333],
  ["M9", 50.000, 44.667],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 55.333],
  ["M9", 42.857, 44.667],
  ["M9", 42.857, 50.000],
  ["M9", 42.857, 55.333],
  ["M9", 57.143, 94.667],
  ["M9", 57.143, 100.000],
  ["M9", 57.143, 105.333],
  ["M9", 50.000, 94.667],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 105.333],
  ["M9", 42.857, 94.667],
  ["M9", 42.857, 100.000],
  ["M9", 42.857, 105.333],
  ["M9", 57.143, 144.667],
  ["M9", 57.143, 150.000],
  ["M9", 57.143, 155.333],
  ["M9", 50.000, 144.667],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 155.333],
  ["M9", 42.857, 144.667],
  ["M9", 42.857, 150.000],
  ["M9", 42.857, 155.333],
  ["M9", 107.144, 44.667],
  ["M9", 107.144, 50.000],
  ["M9", 107.144, 55.333],
  ["M9", 100.001, 44.667],
  ["M9", 100.001, 50.000],
  ["M9", 100.001, 55.333],
  ["M9", 92.858, 44.667],
  ["M9", 92.858, 50.000],
  ["M9", 92.858, 55.333],
  ["M9", 107.144, 94.667],
  ["M9", 107.144, 100.000],
  ["M9", 107.144, 105.333],
  ["M9", 100.001, 94.667],
  ["M9", 100.001, 100.000],
  ["M9", 100.001, 105.333],
  ["M9", 92.858, 94.667],
  ["M9", 92.858, 100.000],
  ["M9", 92.858, 105.333],
  ["M9", 107.144, 144.667],
  ["M9", 107.144, 150.000],
  ["M9", 107.144, 155.333],
  ["M9", 100.001, 144.667],
  ["M9", 100.001, 150.000],
  ["M9", 100.001, 155.333],
  ["M9", 92.858, 144.667],
  ["M9", 92.858, 150.000],
  ["M9", 92.858, 155.333],
  ["M9", 157.145, 44.667],
  ["M9", 157.145, 50.000],
  ["M9", 157.145, 55.333],
  ["M9", 150.002, 44.667],
  ["M9", 150.002, 50.000],
  ["M9", 150.002, 55.333],
  ["M9", 142.859, 44.667],
  ["M9", 142.859, 50.000],
  ["M9", 142.859, 55.333],
]
