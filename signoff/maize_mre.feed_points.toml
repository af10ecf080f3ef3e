# maize_mre.feed_points: supply feed points of the block
# Written by scripts/feed_points.py from build/flow/def/2_floorplan.def; do not edit.

# The die is 211.086 x 253.260 um, and the bump array's origin lies
# at (0, 0) um from its lower-left corner. Each rail's bumps lie
# on a 50 um grid, VDD at 25 + 50i um and VSS at 50 + 50i um from that
# origin, and each bump whose 16 um pad lies wholly on the die feeds
# three points 6 um apart along the nearest M9 strap of its rail.
[power]
sources.VDD = [
  ["M9", 27.88, 19.0], ["M9", 27.88, 25.0], ["M9", 27.88, 31.0],
  ["M9", 71.08, 19.0], ["M9", 71.08, 25.0], ["M9", 71.08, 31.0],
  ["M9", 114.28, 19.0], ["M9", 114.28, 25.0], ["M9", 114.28, 31.0],
  ["M9", 179.08, 19.0], ["M9", 179.08, 25.0], ["M9", 179.08, 31.0],
  ["M9", 27.88, 69.0], ["M9", 27.88, 75.0], ["M9", 27.88, 81.0],
  ["M9", 71.08, 69.0], ["M9", 71.08, 75.0], ["M9", 71.08, 81.0],
  ["M9", 114.28, 69.0], ["M9", 114.28, 75.0], ["M9", 114.28, 81.0],
  ["M9", 179.08, 69.0], ["M9", 179.08, 75.0], ["M9", 179.08, 81.0],
  ["M9", 27.88, 119.0], ["M9", 27.88, 125.0], ["M9", 27.88, 131.0],
  ["M9", 71.08, 119.0], ["M9", 71.08, 125.0], ["M9", 71.08, 131.0],
  ["M9", 114.28, 119.0], ["M9", 114.28, 125.0], ["M9", 114.28, 131.0],
  ["M9", 179.08, 119.0], ["M9", 179.08, 125.0], ["M9", 179.08, 131.0],
  ["M9", 27.88, 169.0], ["M9", 27.88, 175.0], ["M9", 27.88, 181.0],
  ["M9", 71.08, 169.0], ["M9", 71.08, 175.0], ["M9", 71.08, 181.0],
  ["M9", 114.28, 169.0], ["M9", 114.28, 175.0], ["M9", 114.28, 181.0],
  ["M9", 179.08, 169.0], ["M9", 179.08, 175.0], ["M9", 179.08, 181.0],
  ["M9", 27.88, 219.0], ["M9", 27.88, 225.0], ["M9", 27.88, 231.0],
  ["M9", 71.08, 219.0], ["M9", 71.08, 225.0], ["M9", 71.08, 231.0],
  ["M9", 114.28, 219.0], ["M9", 114.28, 225.0], ["M9", 114.28, 231.0],
  ["M9", 179.08, 219.0], ["M9", 179.08, 225.0], ["M9", 179.08, 231.0],
]
sources.VSS = [
  ["M9", 46.28, 44.0], ["M9", 89.48, 44.0], ["M9", 154.28, 44.0],
  ["M9", 197.48, 44.0], ["M9", 46.28, 50.0], ["M9", 46.28, 56.0],
  ["M9", 46.28, 94.0], ["M9", 89.48, 50.0], ["M9", 89.48, 56.0],
  ["M9", 89.48, 94.0], ["M9", 154.28, 50.0], ["M9", 154.28, 56.0],
  ["M9", 154.28, 94.0], ["M9", 197.48, 50.0], ["M9", 197.48, 56.0],
  ["M9", 197.48, 94.0], ["M9", 46.28, 100.0], ["M9", 46.28, 106.0],
  ["M9", 46.28, 144.0], ["M9", 89.48, 100.0], ["M9", 89.48, 106.0],
  ["M9", 89.48, 144.0], ["M9", 154.28, 100.0], ["M9", 154.28, 106.0],
  ["M9", 154.28, 144.0], ["M9", 197.48, 100.0], ["M9", 197.48, 106.0],
  ["M9", 197.48, 144.0], ["M9", 46.28, 150.0], ["M9", 46.28, 156.0],
  ["M9", 46.28, 194.0], ["M9", 89.48, 150.0], ["M9", 89.48, 156.0],
  ["M9", 89.48, 194.0], ["M9", 154.28, 150.0], ["M9", 154.28, 156.0],
  ["M9", 154.28, 194.0], ["M9", 197.48, 150.0], ["M9", 197.48, 156.0],
  ["M9", 197.48, 194.0], ["M9", 46.28, 200.0], ["M9", 46.28, 206.0],
  ["M9", 89.48, 200.0], ["M9", 89.48, 206.0], ["M9", 154.28, 200.0],
  ["M9", 154.28, 206.0], ["M9", 197.48, 200.0], ["M9", 197.48, 206.0],
]
