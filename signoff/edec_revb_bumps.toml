# ------------------------------------------------------------------
# edec_revb_bumps.toml    Bump feed points of revision B
# ------------------------------------------------------------------

[power]
# Feed points written by flow/bump_sources.py from build/layout_revb/results/asap7/edec/base/6_final.def
# VDD: 18 bumps, 90 points
sources.VDD = [
  ["M9", 20.660, 45.680],
  ["M9", 20.660, 49.680],
  ["M9", 20.660, 53.680],
  ["M9", 20.660, 57.680],
  ["M9", 20.660, 61.680],
  ["M9", 20.660, 95.680],
  ["M9", 20.660, 99.680],
  ["M9", 20.660, 103.680],
  ["M9", 20.660, 107.680],
  ["M9", 20.660, 111.680],
  ["M9", 20.660, 145.680],
  ["M9", 20.660, 149.680],
  ["M9", 20.660, 153.680],
  ["M9", 20.660, 157.680],
  ["M9", 20.660, 161.680],
  ["M9", 70.660, 45.680],
  ["M9", 70.660, 49.680],
  ["M9", 70.660, 53.680],
  ["M9", 70.660, 57.680],
  ["M9", 70.660, 61.680],
  ["M9", 70.660, 95.680],
  ["M9", 70.660, 99.680],
  ["M9", 70.660, 103.680],
  ["M9", 70.660, 107.680],
  ["M9", 70.660, 111.680],
  ["M9", 70.660, 145.680],
  ["M9", 70.660, 149.680],
  ["M9", 70.660, 153.680],
  ["M9", 70.660, 157.680],
  ["M9", 70.660, 161.680],
  ["M9", 120.660, 45.680],
  ["M9", 120.660, 49.680],
  ["M9", 120.660, 53.680],
  ["M9", 120.660, 57.680],
  ["M9", 120.660, 61.680],
  ["M9", 120.660, 95.680],
  ["M9", 120.660, 99.680],
  ["M9", 120.660, 103.680],
  ["M9", 120.660, 107.680],
  ["M9", 120.660, 111.680],
  ["M9", 120.660, 145.680],
  ["M9", 120.660, 149.680],
  ["M9", 120.660, 153.680],
  ["M9", 120.660, 157.680],
  ["M9", 120.660, 161.680],
  ["M9", 170.660, 45.680],
  ["M9", 170.660, 49.680],
  ["M9", 170.660, 53.680],
  ["M9", 170.660, 57.680],
  ["M9", 170.660, 61.680],
  ["M9", 170.660, 95.680],
  ["M9", 170.660, 99.680],
  ["M9", 170.660, 103.680],
  ["M9", 170.660, 107.680],
  ["M9", 170.660, 111.680],
  ["M9", 170.660, 145.680],
  ["M9", 170.660, 149.680],
  ["M9", 170.660, 153.680],
  ["M9", 170.660, 157.680],
  ["M9", 170.660, 161.680],
  ["M9", 220.660, 45.680],
  ["M9", 220.660, 49.680],
  ["M9", 220.660, 53.680],
  ["M9", 220.660, 57.680],
  ["M9", 220.660, 61.680],
  ["M9", 220.660, 95.680],
  ["M9", 220.660, 99.680],
  ["M9", 220.660, 103.680],
  ["M9", 220.660, 107.680],
  ["M9", 220.660, 111.680],
  ["M9", 220.660, 145.680],
  ["M9", 220.660, 149.680],
  ["M9", 220.660, 153.680],
  ["M9", 220.660, 157.680],
  ["M9", 220.660, 161.680],
  ["M9", 270.660, 45.680],
  ["M9", 270.660, 49.680],
  ["M9", 270.660, 53.680],
  ["M9", 270.660, 57.680],
  ["M9", 270.660, 61.680],
  ["M9", 270.660, 95.680],
  ["M9", 270.660, 99.680],
  ["M9", 270.660, 103.680],
  ["M9", 270.660, 107.680],
  ["M9", 270.660, 111.680],
  ["M9", 270.660, 145.680],
  ["M9", 270.660, 149.680],
  ["M9", 270.660, 153.680],
  ["M9", 270.660, 157.680],
  ["M9", 270.660, 161.680],
]
# VSS: 24 bumps, 120 points
sources.VSS = [
  ["M9", 8.160, 20.680],
  ["M9", 8.160, 24.680],
  ["M9", 8.160, 28.680],
  ["M9", 8.160, 32.680],
  ["M9", 8.160, 36.680],
  ["M9", 8.160, 70.680],
  ["M9", 8.160, 74.680],
  ["M9", 8.160, 78.680],
  ["M9", 8.160, 82.680],
  ["M9", 8.160, 86.680],
  ["M9", 8.160, 120.680],
  ["M9", 8.160, 124.680],
  ["M9", 8.160, 128.680],
  ["M9", 8.160, 132.680],
  ["M9", 8.160, 136.680],
  ["M9", 8.160, 170.680],
  ["M9", 8.160, 174.680],
  ["M9", 8.160, 178.680],
  ["M9", 8.160, 182.680],
  ["M9", 8.160, 186.680],
  ["M9", 58.160, 20.680],
  ["M9", 58.160, 24.680],
  ["M9", 58.160, 28.680],
  ["M9", 58.160, 32.680],
  ["M9", 58.160, 36.680],
  ["M9", 58.160, 70.680],
  ["M9", 58.160, 74.680],
  ["M9", 58.160, 78.680],
  ["M9", 58.160, 82.680],
  ["M9", 58.160, 86.680],
  ["M9", 58.160, 120.680],
  ["M9", 58.160, 124.680],
  ["M9", 58.160, 128.680],
  ["M9", 58.160, 132.680],
  ["M9", 58.160, 136.680],
  ["M9", 58.160, 170.680],
  ["M9", 58.160, 174.680],
  ["M9", 58.160, 178.680],
  ["M9", 58.160, 182.680],
  ["M9", 58.160, 186.680],
  ["M9", 108.160, 20.680],
  ["M9", 108.160, 24.680],
  ["M9", 108.160, 28.680],
  ["M9", 108.160, 32.680],
  ["M9", 108.160, 36.680],
  ["M9", 108.160, 70.680],
  ["M9", 108.160, 74.680],
  ["M9", 108.160, 78.680],
  ["M9", 108.160, 82.680],
  ["M9", 108.160, 86.680],
  ["M9", 108.160, 120.680],
  ["M9", 108.160, 124.680],
  ["M9", 108.160, 128.680],
  ["M9", 108.160, 132.680],
  ["M9", 108.160, 136.680],
  ["M9", 108.160, 170.680],
  ["M9", 108.160, 174.680],
  ["M9", 108.160, 178.680],
  ["M9", 108.160, 182.680],
  ["M9", 108.160, 186.680],
  ["M9", 158.160, 20.680],
  ["M9", 158.160, 24.680],
  ["M9", 158.160, 28.680],
  ["M9", 158.160, 32.680],
  ["M9", 158.160, 36.680],
  ["M9", 158.160, 70.680],
  ["M9", 158.160, 74.680],
  ["M9", 158.160, 78.680],
  ["M9", 158.160, 82.680],
  ["M9", 158.160, 86.680],
  ["M9", 158.160, 120.680],
  ["M9", 158.160, 124.680],
  ["M9", 158.160, 128.680],
  ["M9", 158.160, 132.680],
  ["M9", 158.160, 136.680],
  ["M9", 158.160, 170.680],
  ["M9", 158.160, 174.680],
  ["M9", 158.160, 178.680],
  ["M9", 158.160, 182.680],
  ["M9", 158.160, 186.680],
  ["M9", 208.160, 20.680],
  ["M9", 208.160, 24.680],
  ["M9", 208.160, 28.680],
  ["M9", 208.160, 32.680],
  ["M9", 208.160, 36.680],
  ["M9", 208.160, 70.680],
  ["M9", 208.160, 74.680],
  ["M9", 208.160, 78.680],
  ["M9", 208.160, 82.680],
  ["M9", 208.160, 86.680],
  ["M9", 208.160, 120.680],
  ["M9", 208.160, 124.680],
  ["M9", 208.160, 128.680],
  ["M9", 208.160, 132.680],
  ["M9", 208.160, 136.680],
  ["M9", 208.160, 170.680],
  ["M9", 208.160, 174.680],
  ["M9", 208.160, 178.680],
  ["M9", 208.160, 182.680],
  ["M9", 208.160, 186.680],
  ["M9", 258.160, 20.680],
  ["M9", 258.160, 24.680],
  ["M9", 258.160, 28.680],
  ["M9", 258.160, 32.680],
  ["M9", 258.160, 36.680],
  ["M9", 258.160, 70.680],
  ["M9", 258.160, 74.680],
  ["M9", 258.160, 78.680],
  ["M9", 258.160, 82.680],
  ["M9", 258.160, 86.680],
  ["M9", 258.160, 120.680],
  ["M9", 258.160, 124.680],
  ["M9", 258.160, 128.680],
  ["M9", 258.160, 132.680],
  ["M9", 258.160, 136.680],
  ["M9", 258.160, 170.680],
  ["M9", 258.160, 174.680],
  ["M9", 258.160, 178.680],
  ["M9", 258.160, 182.680],
  ["M9", 258.160, 186.680],
]
