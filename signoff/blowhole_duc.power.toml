# Written by scripts/power_sources.py from the final DEF. Do not edit by hand, rewrite
# it with make power-sources WRITE=1.
# M8 straps of each net every 21.6 um, VDD from y = 13.5 um and VSS from y = 2.7 um
[power]
sources.VDD = [
  ["M7", 3.824, 13.5], ["M7", 9.224, 13.5], ["M7", 14.624, 13.5], ["M7", 20.024, 13.5], ["M7", 25.424, 13.5], ["M7", 30.824, 13.5],
  ["M7", 36.224, 13.5], ["M7", 41.624, 13.5], ["M7", 47.024, 13.5], ["M7", 52.424, 13.5], ["M7", 57.824, 13.5], ["M7", 63.224, 13.5],
  ["M7", 68.624, 13.5], ["M7", 74.024, 13.5], ["M7", 79.424, 13.5], ["M7", 84.824, 13.5], ["M7", 90.224, 13.5], ["M7", 95.624, 13.5],
  ["M7", 101.024, 13.5], ["M7", 106.424, 13.5], ["M7", 111.824, 13.5], ["M7", 117.224, 13.5], ["M7", 122.624, 13.5], ["M7", 128.024, 13.5],
  ["M7", 133.424, 13.5], ["M7", 138.824, 13.5], ["M7", 144.224, 13.5], ["M7", 149.624, 13.5], ["M7", 155.024, 13.5], ["M7", 160.424, 13.5],
  ["M7", 165.824, 13.5], ["M7", 171.224, 13.5], ["M7", 176.624, 13.5], ["M7", 182.024, 13.5], ["M7", 187.424, 13.5], ["M7", 192.824, 13.5],
  ["M7", 194.752, 13.5],
  ["M7", 3.824, 35.1], ["M7", 9.224, 35.1], ["M7", 14.624, 35.1], ["M7", 20.024, 35.1], ["M7", 25.424, 35.1], ["M7", 30.824, 35.1],
  ["M7", 36.224, 35.1], ["M7", 41.624, 35.1], ["M7", 47.024, 35.1], ["M7", 52.424, 35.1], ["M7", 57.824, 35.1], ["M7", 63.224, 35.1],
  ["M7", 68.624, 35.1], ["M7", 74.024, 35.1], ["M7", 79.424, 35.1], ["M7", 84.824, 35.1], ["M7", 90.224, 35.1], ["M7", 95.624, 35.1],
  ["M7", 101.024, 35.1], ["M7", 106.424, 35.1], ["M7", 111.824, 35.1], ["M7", 117.224, 35.1], ["M7", 122.624, 35.1], ["M7", 128.024, 35.1],
  ["M7", 133.424, 35.1], ["M7", 138.824, 35.1], ["M7", 144.224, 35.1], ["M7", 149.624, 35.1], ["M7", 155.024, 35.1], ["M7", 160.424, 35.1],
  ["M7", 165.824, 35.1], ["M7", 171.224, 35.1], ["M7", 176.624, 35.1], ["M7", 182.024, 35.1], ["M7", 187.424, 35.1], ["M7", 192.824, 35.1],
  ["M7", 194.752, 35.1],
  ["M7", 3.824, 56.7], ["M7", 9.224, 56.7], ["M7", 14.624, 56.7], ["M7", 20.024, 56.7], ["M7", 25.424, 56.7], ["M7", 30.824, 56.7],
  ["M7", 36.224, 56.7], ["M7", 41.624, 56.7], ["M7", 47.024, 56.7], ["M7", 52.424, 56.7], ["M7", 57.824, 56.7], ["M7", 63.224, 56.7],
  ["M7", 68.624, 56.7], ["M7", 74.024, 56.7], ["M7", 79.424, 56.7], ["M7", 84.824, 56.7], ["M7", 90.224, 56.7], ["M7", 95.624, 56.7],
  ["M7", 101.024, 56.7], ["M7", 106.424, 56.7], ["M7", 111.824, 56.7], ["M7", 117.224, 56.7], ["M7", 122.624, 56.7], ["M7", 128.024, 56.7],
  ["M7", 133.424, 56.7], ["M7", 138.824, 56.7], ["M7", 144.224, 56.7], ["M7", 149.624, 56.7], ["M7", 155.024, 56.7], ["M7", 160.424, 56.7],
  ["M7", 165.824, 56.7], ["M7", 171.224, 56.7], ["M7", 176.624, 56.7], ["M7", 182.024, 56.7], ["M7", 187.424, 56.7], ["M7", 192.824, 56.7],
  ["M7", 194.752, 56.7],
  ["M7", 3.824, 78.3], ["M7", 9.224, 78.3], ["M7", 14.624, 78.3], ["M7", 20.024, 78.3], ["M7", 25.424, 78.3], ["M7", 30.824, 78.3],
  ["M7", 36.224, 78.3], ["M7", 41.624, 78.3], ["M7", 47.024, 78.3], ["M7", 52.424, 78.3], ["M7", 57.824, 78.3], ["M7", 63.224, 78.3],
  ["M7", 68.624, 78.3], ["M7", 74.024, 78.3], ["M7", 79.424, 78.3], ["M7", 84.824, 78.3], ["M7", 90.224, 78.3], ["M7", 95.624, 78.3],
  ["M7", 101.024, 78.3], ["M7", 106.424, 78.3], ["M7", 111.824, 78.3], ["M7", 117.224, 78.3], ["M7", 122.624, 78.3], ["M7", 128.024, 78.3],
  ["M7", 133.424, 78.3], ["M7", 138.824, 78.3], ["M7", 144.224, 78.3], ["M7", 149.624, 78.3], ["M7", 155.024, 78.3], ["M7", 160.424, 78.3],
  ["M7", 165.824, 78.3], ["M7", 171.224, 78.3], ["M7", 176.624, 78.3], ["M7", 182.024, 78.3], ["M7", 187.424, 78.3], ["M7", 192.824, 78.3],
  ["M7", 194.752, 78.3],
  ["M7", 3.824, 99.9], ["M7", 9.224, 99.9], ["M7", 14.624, 99.9], ["M7", 20.024, 99.9], ["M7", 25.424, 99.9], ["M7", 30.824, 99.9],
  ["M7", 36.224, 99.9], ["M7", 41.624, 99.9], ["M7", 47.024, 99.9], ["M7", 52.424, 99.9], ["M7", 57.824, 99.9], ["M7", 63.224, 99.9],
  ["M7", 68.624, 99.9], ["M7", 74.024, 99.9], ["M7", 79.424, 99.9], ["M7", 84.824, 99.9], ["M7", 90.224, 99.9], ["M7", 95.624, 99.9],
  ["M7", 101.024, 99.9], ["M7", 106.424, 99.9], ["M7", 111.824, 99.9], ["M7", 117.224, 99.9], ["M7", 122.624, 99.9], ["M7", 128.024, 99.9],
  ["M7", 133.424, 99.9], ["M7", 138.824, 99.9], ["M7", 144.224, 99.9], ["M7", 149.624, 99.9], ["M7", 155.024, 99.9], ["M7", 160.424, 99.9],
  ["M7", 165.824, 99.9], ["M7", 171.224, 99.9], ["M7", 176.624, 99.9], ["M7", 182.024, 99.9], ["M7", 187.424, 99.9], ["M7", 192.824, 99.9],
  ["M7", 194.752, 99.9]
]
sources.VSS = [
  ["M7", 2.28, 2.7], ["M7", 7.68, 2.7], ["M7", 13.08, 2.7], ["M7", 18.48, 2.7], ["M7", 23.88, 2.7], ["M7", 29.28, 2.7],
  ["M7", 34.68, 2.7], ["M7", 40.08, 2.7], ["M7", 45.48, 2.7], ["M7", 50.88, 2.7], ["M7", 56.28, 2.7], ["M7", 61.68, 2.7],
  ["M7", 67.08, 2.7], ["M7", 72.48, 2.7], ["M7", 77.88, 2.7], ["M7", 83.28, 2.7], ["M7", 88.68, 2.7], ["M7", 94.08, 2.7],
  ["M7", 99.48, 2.7], ["M7", 104.88, 2.7], ["M7", 110.28, 2.7], ["M7", 115.68, 2.7], ["M7", 121.08, 2.7], ["M7", 126.48, 2.7],
  ["M7", 131.88, 2.7], ["M7", 137.28, 2.7], ["M7", 142.68, 2.7], ["M7", 148.08, 2.7], ["M7", 153.48, 2.7], ["M7", 158.88, 2.7],
  ["M7", 164.28, 2.7], ["M7", 169.68, 2.7], ["M7", 175.08, 2.7], ["M7", 180.48, 2.7], ["M7", 185.88, 2.7], ["M7", 191.28, 2.7],
  ["M7", 196.68, 2.7],
  ["M7", 2.28, 24.3], ["M7", 7.68, 24.3], ["M7", 13.08, 24.3], ["M7", 18.48, 24.3], ["M7", 23.88, 24.3], ["M7", 29.28, 24.3],
  ["M7", 34.68, 24.3], ["M7", 40.08, 24.3], ["M7", 45.48, 24.3], ["M7", 50.88, 24.3], ["M7", 56.28, 24.3], ["M7", 61.68, 24.3],
  ["M7", 67.08, 24.3], ["M7", 72.48, 24.3], ["M7", 77.88, 24.3], ["M7", 83.28, 24.3], ["M7", 88.68, 24.3], ["M7", 94.08, 24.3],
  ["M7", 99.48, 24.3], ["M7", 104.88, 24.3], ["M7", 110.28, 24.3], ["M7", 115.68, 24.3], ["M7", 121.08, 24.3], ["M7", 126.48, 24.3],
  ["M7", 131.88, 24.3], ["M7", 137.28, 24.3], ["M7", 142.68, 24.3], ["M7", 148.08, 24.3], ["M7", 153.48, 24.3], ["M7", 158.88, 24.3],
  ["M7", 164.28, 24.3], ["M7", 169.68, 24.3], ["M7", 175.08, 24.3], ["M7", 180.48, 24.3], ["M7", 185.88, 24.3], ["M7", 191.28, 24.3],
  ["M7", 196.68, 24.3],
  ["M7", 2.28, 45.9], ["M7", 7.68, 45.9], ["M7", 13.08, 45.9], ["M7", 18.48, 45.9], ["M7", 23.88, 45.9], ["M7", 29.28, 45.9],
  ["M7", 34.68, 45.9], ["M7", 40.08, 45.9], ["M7", 45.48, 45.9], ["M7", 50.88, 45.9], ["M7", 56.28, 45.9], ["M7", 61.68, 45.9],
  ["M7", 67.08, 45.9], ["M7", 72.48, 45.9], ["M7", 77.88, 45.9], ["M7", 83.28, 45.9], ["M7", 88.68, 45.9], ["M7", 94.08, 45.9],
  ["M7", 99.48, 45.9], ["M7", 104.88, 45.9], ["M7", 110.28, 45.9], ["M7", 115.68, 45.9], ["M7", 121.08, 45.9], ["M7", 126.48, 45.9],
  ["M7", 131.88, 45.9], ["M7", 137.28, 45.9], ["M7", 142.68, 45.9], ["M7", 148.08, 45.9], ["M7", 153.48, 45.9], ["M7", 158.88, 45.9],
  ["M7", 164.28, 45.9], ["M7", 169.68, 45.9], ["M7", 175.08, 45.9], ["M7", 180.48, 45.9], ["M7", 185.88, 45.9], ["M7", 191.28, 45.9],
  ["M7", 196.68, 45.9],
  ["M7", 2.28, 67.5], ["M7", 7.68, 67.5], ["M7", 13.08, 67.5], ["M7", 18.48, 67.5], ["M7", 23.88, 67.5], ["M7", 29.28, 67.5],
  ["M7", 34.68, 67.5], ["M7", 40.08, 67.5], ["M7", 45.48, 67.5], ["M7", 50.88, 67.5], ["M7", 56.28, 67.5], ["M7", 61.68, 67.5],
  ["M7", 67.08, 67.5], ["M7", 72.48, 67.5], ["M7", 77.88, 67.5], ["M7", 83.28, 67.5], ["M7", 88.68, 67.5], ["M7", 94.08, 67.5],
  ["M7", 99.48, 67.5], ["M7", 104.88, 67.5], ["M7", 110.28, 67.5], ["M7", 115.68, 67.5], ["M7", 121.08, 67.5], ["M7", 126.48, 67.5],
  ["M7", 131.88, 67.5], ["M7", 137.28, 67.5], ["M7", 142.68, 67.5], ["M7", 148.08, 67.5], ["M7", 153.48, 67.5], ["M7", 158.88, 67.5],
  ["M7", 164.28, 67.5], ["M7", 169.68, 67.5], ["M7", 175.08, 67.5], ["M7", 180.48, 67.5], ["M7", 185.88, 67.5], ["M7", 191.28, 67.5],
  ["M7", 196.68, 67.5],
  ["M7", 2.28, 89.1], ["M7", 7.68, 89.1], ["M7", 13.08, 89.1], ["M7", 18.48, 89.1], ["M7", 23.88, 89.1], ["M7", 29.28, 89.1],
  ["M7", 34.68, 89.1], ["M7", 40.08, 89.1], ["M7", 45.48, 89.1], ["M7", 50.88, 89.1], ["M7", 56.28, 89.1], ["M7", 61.68, 89.1],
  ["M7", 67.08, 89.1], ["M7", 72.48, 89.1], ["M7", 77.88, 89.1], ["M7", 83.28, 89.1], ["M7", 88.68, 89.1], ["M7", 94.08, 89.1],
  ["M7", 99.48, 89.1], ["M7", 104.88, 89.1], ["M7", 110.28, 89.1], ["M7", 115.68, 89.1], ["M7", 121.08, 89.1], ["M7", 126.48, 89.1],
  ["M7", 131.88, 89.1], ["M7", 137.28, 89.1], ["M7", 142.68, 89.1], ["M7", 148.08, 89.1], ["M7", 153.48, 89.1], ["M7", 158.88, 89.1],
  ["M7", 164.28, 89.1], ["M7", 169.68, 89.1], ["M7", 175.08, 89.1], ["M7", 180.48, 89.1], ["M7", 185.88, 89.1], ["M7", 191.28, 89.1],
  ["M7", 196.68, 89.1]
]
