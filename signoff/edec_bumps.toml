# ------------------------------------------------------------------
# edec_bumps.toml    Bump feed points of revision A
# ------------------------------------------------------------------

[power]
# Feed points written by flow/bump_sources.py from build/layout/results/asap7/edec/base/6_final.def
# VDD: 30 bumps, 150 points
sources.VDD = [
  ["M9", 20.660, 8.640],
  ["M9", 20.660, 12.640],
  ["M9", 20.660, 16.640],
  ["M9", 20.660, 20.640],
  ["M9", 20.660, 24.640],
  ["M9", 20.660, 58.640],
  ["M9", 20.660, 62.640],
  ["M9", 20.660, 66.640],
  ["M9", 20.660, 70.640],
  ["M9", 20.660, 74.640],
  ["M9", 20.660, 108.640],
  ["M9", 20.660, 112.640],
  ["M9", 20.660, 116.640],
  ["M9", 20.660, 120.640],
  ["M9", 20.660, 124.640],
  ["M9", 20.660, 158.640],
  ["M9", 20.660, 162.640],
  ["M9", 20.660, 166.640],
  ["M9", 20.660, 170.640],
  ["M9", 20.660, 174.640],
  ["M9", 20.660, 208.640],
  ["M9", 20.660, 212.640],
  ["M9", 20.660, 216.640],
  ["M9", 20.660, 220.640],
  ["M9", 20.660, 224.640],
  ["M9", 70.660, 8.640],
  ["M9", 70.660, 12.640],
  ["M9", 70.660, 16.640],
  ["M9", 70.660, 20.640],
  ["M9", 70.660, 24.640],
  ["M9", 70.660, 58.640],
  ["M9", 70.660, 62.640],
  ["M9", 70.660, 66.640],
  ["M9", 70.660, 70.640],
  ["M9", 70.660, 74.640],
  ["M9", 70.660, 108.640],
  ["M9", 70.660, 112.640],
  ["M9", 70.660, 116.640],
  ["M9", 70.660, 120.640],
  ["M9", 70.660, 124.640],
  ["M9", 70.660, 158.640],
  ["M9", 70.660, 162.640],
  ["M9", 70.660, 166.640],
  ["M9", 70.660, 170.640],
  ["M9", 70.660, 174.640],
  ["M9", 70.660, 208.640],
  ["M9", 70.660, 212.640],
  ["M9", 70.660, 216.640],
  ["M9", 70.660, 220.640],
  ["M9", 70.660, 224.640],
  ["M9", 120.660, 8.640],
  ["M9", 120.660, 12.640],
  ["M9", 120.660, 16.640],
  ["M9", 120.660, 20.640],
  ["M9", 120.660, 24.640],
  ["M9", 120.660, 58.640],
  ["M9", 120.660, 62.640],
  ["M9", 120.660, 66.640],
  ["M9", 120.660, 70.640],
  ["M9", 120.660, 74.640],
  ["M9", 120.660, 108.640],
  ["M9", 120.660, 112.640],
  ["M9", 120.660, 116.640],
  ["M9", 120.660, 120.640],
  ["M9", 120.660, 124.640],
  ["M9", 120.660, 158.640],
  ["M9", 120.660, 162.640],
  ["M9", 120.660, 166.640],
  ["M9", 120.660, 170.640],
  ["M9", 120.660, 174.640],
  ["M9", 120.660, 208.640],
  ["M9", 120.660, 212.640],
  ["M9", 120.660, 216.640],
  ["M9", 120.660, 220.640],
  ["M9", 120.660, 224.640],
  ["M9", 170.660, 8.640],
  ["M9", 170.660, 12.640],
  ["M9", 170.660, 16.640],
  ["M9", 170.660, 20.640],
  ["M9", 170.660, 24.640],
  ["M9", 170.660, 58.640],
  ["M9", 170.660, 62.640],
  ["M9", 170.660, 66.640],
  ["M9", 170.660, 70.640],
  ["M9", 170.660, 74.640],
  ["M9", 170.660, 108.640],
  ["M9", 170.660, 112.640],
  ["M9", 170.660, 116.640],
  ["M9", 170.660, 120.640],
  ["M9", 170.660, 124.640],
  ["M9", 170.660, 158.640],
  ["M9", 170.660, 162.640],
  ["M9", 170.660, 166.640],
  ["M9", 170.660, 170.640],
  ["M9", 170.660, 174.640],
  ["M9", 170.660, 208.640],
  ["M9", 170.660, 212.640],
  ["M9", 170.660, 216.640],
  ["M9", 170.660, 220.640],
  ["M9", 170.660, 224.640],
  ["M9", 220.660, 8.640],
  ["M9", 220.660, 12.640],
  ["M9", 220.660, 16.640],
  ["M9", 220.660, 20.640],
  ["M9", 220.660, 24.640],
  ["M9", 220.660, 58.640],
  ["M9", 220.660, 62.640],
  ["M9", 220.660, 66.640],
  ["M9", 220.660, 70.640],
  ["M9", 220.660, 74.640],
  ["M9", 220.660, 108.640],
  ["M9", 220.660, 112.640],
  ["M9", 220.660, 116.640],
  ["M9", 220.660, 120.640],
  ["M9", 220.660, 124.640],
  ["M9", 220.660, 158.640],
  ["M9", 220.660, 162.640],
  ["M9", 220.660, 166.640],
  ["M9", 220.660, 170.640],
  ["M9", 220.660, 174.640],
  ["M9", 220.660, 208.640],
  ["M9", 220.660, 212.640],
  ["M9", 220.660, 216.640],
  ["M9", 220.660, 220.640],
  ["M9", 220.660, 224.640],
  ["M9", 270.660, 8.640],
  ["M9", 270.660, 12.640],
  ["M9", 270.660, 16.640],
  ["M9", 270.660, 20.640],
  ["M9", 270.660, 24.640],
  ["M9", 270.660, 58.640],
  ["M9", 270.660, 62.640],
  ["M9", 270.660, 66.640],
  ["M9", 270.660, 70.640],
  ["M9", 270.660, 74.640],
  ["M9", 270.660, 108.640],
  ["M9", 270.660, 112.640],
  ["M9", 270.660, 116.640],
  ["M9", 270.660, 120.640],
  ["M9", 270.660, 124.640],
  ["M9", 270.660, 158.640],
  ["M9", 270.660, 162.640],
  ["M9", 270.660, 166.640],
  ["M9", 270.660, 170.640],
  ["M9", 270.660, 174.640],
  ["M9", 270.660, 208.640],
  ["M9", 270.660, 212.640],
  ["M9", 270.660, 216.640],
  ["M9", 270.660, 220.640],
  ["M9", 270.660, 224.640],
]
# VSS: 24 bumps, 120 points
sources.VSS = [
  ["M9", 8.160, 33.640],
  ["M9", 8.160, 37.640],
  ["M9", 8.160, 41.640],
  ["M9", 8.160, 45.640],
  ["M9", 8.160, 49.640],
  ["M9", 8.160, 83.640],
  ["M9", 8.160, 87.640],
  ["M9", 8.160, 91.640],
  ["M9", 8.160, 95.640],
  ["M9", 8.160, 99.640],
  ["M9", 8.160, 133.640],
  ["M9", 8.160, 137.640],
  ["M9", 8.160, 141.640],
  ["M9", 8.160, 145.640],
  ["M9", 8.160, 149.640],
  ["M9", 8.160, 183.640],
  ["M9", 8.160, 187.640],
  ["M9", 8.160, 191.640],
  ["M9", 8.160, 195.640],
  ["M9", 8.160, 199.640],
  ["M9", 58.160, 33.640],
  ["M9", 58.160, 37.640],
  ["M9", 58.160, 41.640],
  ["M9", 58.160, 45.640],
  ["M9", 58.160, 49.640],
  ["M9", 58.160, 83.640],
  ["M9", 58.160, 87.640],
  ["M9", 58.160, 91.640],
  ["M9", 58.160, 95.640],
  ["M9", 58.160, 99.640],
  ["M9", 58.160, 133.640],
  ["M9", 58.160, 137.640],
  ["M9", 58.160, 141.640],
  ["M9", 58.160, 145.640],
  ["M9", 58.160, 149.640],
  ["M9", 58.160, 183.640],
  ["M9", 58.160, 187.640],
  ["M9", 58.160, 191.640],
  ["M9", 58.160, 195.640],
  ["M9", 58.160, 199.640],
  ["M9", 108.160, 33.640],
  ["M9", 108.160, 37.640],
  ["M9", 108.160, 41.640],
  ["M9", 108.160, 45.640],
  ["M9", 108.160, 49.640],
  ["M9", 108.160, 83.640],
  ["M9", 108.160, 87.640],
  ["M9", 108.160, 91.640],
  ["M9", 108.160, 95.640],
  ["M9", 108.160, 99.640],
  ["M9", 108.160, 133.640],
  ["M9", 108.160, 137.640],
  ["M9", 108.160, 141.640],
  ["M9", 108.160, 145.640],
  ["M9", 108.160, 149.640],
  ["M9", 108.160, 183.640],
  ["M9", 108.160, 187.640],
  ["M9", 108.160, 191.640],
  ["M9", 108.160, 195.640],
  ["M9", 108.160, 199.640],
  ["M9", 158.160, 33.640],
  ["M9", 158.160, 37.640],
  ["M9", 158.160, 41.640],
  ["M9", 158.160, 45.640],
  ["M9", 158.160, 49.640],
  ["M9", 158.160, 83.640],
  ["M9", 158.160, 87.640],
  ["M9", 158.160, 91.640],
  ["M9", 158.160, 95.640],
  ["M9", 158.160, 99.640],
  ["M9", 158.160, 133.640],
  ["M9", 158.160, 137.640],
  ["M9", 158.160, 141.640],
  ["M9", 158.160, 145.640],
  ["M9", 158.160, 149.640],
  ["M9", 158.160, 183.640],
  ["M9", 158.160, 187.640],
  ["M9", 158.160, 191.640],
  ["M9", 158.160, 195.640],
  ["M9", 158.160, 199.640],
  ["M9", 208.160, 33.640],
  ["M9", 208.160, 37.640],
  ["M9", 208.160, 41.640],
  ["M9", 208.160, 45.640],
  ["M9", 208.160, 49.640],
  ["M9", 208.160, 83.640],
  ["M9", 208.160, 87.640],
  ["M9", 208.160, 91.640],
  ["M9", 208.160, 95.640],
  ["M9", 208.160, 99.640],
  ["M9", 208.160, 133.640],
  ["M9", 208.160, 137.640],
  ["M9", 208.160, 141.640],
  ["M9", 208.160, 145.640],
  ["M9", 208.160, 149.640],
  ["M9", 208.160, 183.640],
  ["M9", 208.160, 187.640],
  ["M9", 208.160, 191.640],
  ["M9", 208.160, 195.640],
  ["M9", 208.160, 199.640],
  ["M9", 258.160, 33.640],
  ["M9", 258.160, 37.640],
  ["M9", 258.160, 41.640],
  ["M9", 258.160, 45.640],
  ["M9", 258.160, 49.640],
  ["M9", 258.160, 83.640],
  ["M9", 258.160, 87.640],
  ["M9", 258.160, 91.640],
  ["M9", 258.160, 95.640],
  ["M9", 258.160, 99.640],
  ["M9", 258.160, 133.640],
  ["M9", 258.160, 137.640],
  ["M9", 258.160, 141.640],
  ["M9", 258.160, 145.640],
  ["M9", 258.160, 149.640],
  ["M9", 258.160, 183.640],
  ["M9", 258.160, 187.640],
  ["M9", 258.160, 191.640],
  ["M9", 258.160, 195.640],
  ["M9", 258.160, 199.640],
]

