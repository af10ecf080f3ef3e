# maize_mre_compact.feed_points: supply feed points of the compact outline
# Written by scripts/feed_points.py from build/flow/def/compact/2_floorplan.def; do not edit.

# The die is 191.592 x 229.500 um, and the bump array's origin lies
# at (-17, -17) um from its lower-left corner. Each rail's bumps lie
# on a 50 um grid, VDD at 25 + 50i um and VSS at 50 + 50i um from that
# origin, and each bump whose 16 um pad lies wholly on the die feeds
# three points 6 um apart along the nearest M9 strap of its rail.
[power]
sources.VDD = [
  ["M9", 6.28, 2.0], ["M9", 6.28, 8.0], ["M9", 6.28, 14.0],
  ["M9", 60.28, 2.0], ["M9", 60.28, 8.0], ["M9", 60.28, 14.0],
  ["M9", 103.48, 2.0], ["M9", 103.48, 8.0], ["M9", 103.48, 14.0],
  ["M9", 157.48, 2.0], ["M9", 157.48, 8.0], ["M9", 157.48, 14.0],
  ["M9", 6.28, 52.0], ["M9", 6.28, 58.0], ["M9", 6.28, 64.0],
  ["M9", 60.28, 52.0], ["M9", 60.28, 58.0], ["M9", 60.28, 64.0],
  ["M9", 103.48, 52.0], ["M9", 103.48, 58.0], ["M9", 103.48, 64.0],
  ["M9", 157.48, 52.0], ["M9", 157.48, 58.0], ["M9", 157.48, 64.0],
  ["M9", 6.28, 102.0], ["M9", 6.28, 108.0], ["M9", 6.28, 114.0],
  ["M9", 60.28, 102.0], ["M9", 60.28, 108.0], ["M9", 60.28, 114.0],
  ["M9", 103.48, 102.0], ["M9", 103.48, 108.0], ["M9", 103.48, 114.0],
  ["M9", 157.48, 102.0], ["M9", 157.48, 108.0], ["M9", 157.48, 114.0],
  ["M9", 6.28, 152.0], ["M9", 6.28, 158.0], ["M9", 6.28, 164.0],
  ["M9", 60.28, 152.0], ["M9", 60.28, 158.0], ["M9", 60.28, 164.0],
  ["M9", 103.48, 152.0], ["M9", 103.48, 158.0], ["M9", 103.48, 164.0],
  ["M9", 157.48, 152.0], ["M9", 157.48, 158.0], ["M9", 157.48, 164.0],
  ["M9", 6.28, 202.0], ["M9", 6.28, 208.0], ["M9", 6.28, 214.0],
  ["M9", 60.28, 202.0], ["M9", 60.28, 208.0], ["M9", 60.28, 214.0],
  ["M9", 103.48, 202.0], ["M9", 103.48, 208.0], ["M9", 103.48, 214.0],
  ["M9", 157.48, 202.0], ["M9", 157.48, 208.0], ["M9", 157.48, 214.0],
]
sources.VSS = [
  ["M9", 35.48, 27.0], ["M9", 35.48, 33.0], ["M9", 35.48, 39.0],
  ["M9", 78.68, 27.0], ["M9", 78.68, 33.0], ["M9", 78.68, 39.0],
  ["M9", 132.68, 27.0], ["M9", 132.68, 33.0], ["M9", 132.68, 39.0],
  ["M9", 186.68, 27.0], ["M9", 186.68, 33.0], ["M9", 186.68, 39.0],
  ["M9", 35.48, 77.0], ["M9", 35.48, 83.0], ["M9", 35.48, 89.0],
  ["M9", 78.68, 77.0], ["M9", 78.68, 83.0], ["M9", 78.68, 89.0],
  ["M9", 132.68, 77.0], ["M9", 132.68, 83.0], ["M9", 132.68, 89.0],
  ["M9", 186.68, 77.0], ["M9", 186.68, 83.0], ["M9", 186.68, 89.0],
  ["M9", 35.48, 127.0], ["M9", 35.48, 133.0], ["M9", 35.48, 139.0],
  ["M9", 78.68, 127.0], ["M9", 78.68, 133.0], ["M9", 78.68, 139.0],
  ["M9", 132.68, 127.0], ["M9", 132.68, 133.0], ["M9", 132.68, 139.0],
  ["M9", 186.68, 127.0], ["M9", 186.68, 133.0], ["M9", 186.68, 139.0],
  ["M9", 35.48, 177.0], ["M9", 35.48, 183.0], ["M9", 35.48, 189.0],
  ["M9", 78.68, 177.0], ["M9", 78.68, 183.0], ["M9", 78.68, 189.0],
  ["M9", 132.68, 177.0], ["M9", 132.68, 183.0], ["M9", 132.68, 189.0],
  ["M9", 186.68, 177.0], ["M9", 186.68, 183.0], ["M9", 186.68, 189.0],
]
