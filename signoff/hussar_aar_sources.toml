# Bump feed points of the top, written by scripts/bump_sources.tcl (make signoff/hussar_aar_sources.toml) from the top's power grid
[power]
sources.VDD = [
  ["M9", 34.000, 25.970],
  ["M9", 34.000, 31.970],
  ["M9", 34.000, 37.970],
  ["M9", 28.000, 25.970],
  ["M9", 28.000, 31.970],
  ["M9", 28.000, 37.970],
  ["M9", 136.000, 25.970],
  ["M9", 136.000, 31.970],
  ["M9", 136.000, 37.970],
  ["M9", 130.000, 25.970],
  ["M9", 130.000, 31.970],
  ["M9", 130.000, 37.970],
  ["M9", 124.000, 25.970],
  ["M9", 124.000, 31.970],
  ["M9", 124.000, 37.970],
  ["M9", 238.000, 25.970],
  ["M9", 238.000, 31.970],
  ["M9", 238.000, 37.970],
  ["M9", 232.000, 25.970],
  ["M9", 232.000, 31.970],
  ["M9", 232.000, 37.970],
  ["M9", 226.000, 25.970],
  ["M9", 226.000, 31.970],
  ["M9", 226.000, 37.970],
  ["M9", 334.000, 25.970],
  ["M9", 334.000, 31.970],
  ["M9", 334.000, 37.970],
  ["M9", 328.000, 25.970],
  ["M9", 328.000, 31.970],
  ["M9", 328.000, 37.970],
  ["M9", 436.000, 25.970],
  ["M9", 436.000, 31.970],
  ["M9", 436.000, 37.970],
  ["M9", 430.000, 25.970],
  ["M9", 430.000, 31.970],
  ["M9", 430.000, 37.970],
  ["M9", 424.000, 25.970],
  ["M9", 424.000, 31.970],
  ["M9", 424.000, 37.970],
  ["M9", 538.000, 25.970],
  ["M9", 538.000, 31.970],
  ["M9", 538.000, 37.970],
  ["M9", 532.000, 25.970],
  ["M9", 532.000, 31.970],
  ["M9", 532.000, 37.970],
  ["M9", 526.000, 25.970],
  ["M9", 526.000, 31.970],
  ["M9", 526.000, 37.970],
  ["M9", 88.000, 75.970],
  ["M9", 88.000, 81.970],
  ["M9", 88.000, 87.970],
  ["M9", 82.000, 75.970],
  ["M9", 82.000, 81.970],
  ["M9", 82.000, 87.970],
  ["M9", 76.000, 75.970],
  ["M9", 76.000, 81.970],
  ["M9", 76.000, 87.970],
  ["M9", 184.000, 75.970],
  ["M9", 184.000, 81.970],
  ["M9", 184.000, 87.970],
  ["M9", 178.000, 75.970],
  ["M9", 178.000, 81.970],
  ["M9", 178.000, 87.970],
  ["M9", 286.000, 75.970],
  ["M9", 286.000, 81.970],
  ["M9", 286.000, 87.970],
  ["M9", 280.000, 75.970],
  ["M9", 280.000, 81.970],
  ["M9", 280.000, 87.970],
  ["M9", 274.000, 75.970],
  ["M9", 274.000, 81.970],
  ["M9", 274.000, 87.970],
  ["M9", 388.000, 75.970],
  ["M9", 388.000, 81.970],
  ["M9", 388.000, 87.970],
  ["M9", 382.000, 75.970],
  ["M9", 382.000, 81.970],
  ["M9", 382.000, 87.970],
  ["M9", 376.000, 75.970],
  ["M9", 376.000, 81.970],
  ["M9", 376.000, 87.970],
  ["M9", 484.000, 75.970],
  ["M9", 484.000, 81.970],
  ["M9", 484.000, 87.970],
  ["M9", 478.000, 75.970],
  ["M9", 478.000, 81.970],
  ["M9", 478.000, 87.970],
]
sources.VSS = [
  ["M9", 85.000, 25.970],
  ["M9", 85.000, 31.970],
  ["M9", 85.000, 37.970],
  ["M9", 79.000, 25.970],
  ["M9", 79.000, 31.970],
  ["M9", 79.000, 37.970],
  ["M9", 73.000, 25.970],
  ["M9", 73.000, 31.970],
  ["M9", 73.000, 37.970],
  ["M9", 187.000, 25.970],
  ["M9", 187.000, 31.970],
  ["M9", 187.000, 37.970],
  ["M9", 181.000, 25.970],
  ["M9", 181.000, 31.970],
  ["M9", 181.000, 37.970],
  ["M9", 175.000, 25.970],
  ["M9", 175.000, 31.970],
  ["M9", 175.000, 37.970],
  ["M9", 283.000, 25.970],
  ["M9", 283.000, 31.970],
  ["M9", 283.000, 37.970],
  ["M9", 277.000, 25.970],
  ["M9", 277.000, 31.970],
  ["M9", 277.000, 37.970],
  ["M9", 385.000, 25.970],
  ["M9", 385.000, 31.970],
  ["M9", 385.000, 37.970],
  ["M9", 379.000, 25.970],
  ["M9", 379.000, 31.970],
  ["M9", 379.000, 37.970],
  ["M9", 373.000, 25.970],
  ["M9", 373.000, 31.970],
  ["M9", 373.000, 37.970],
  ["M9", 487.000, 25.970],
  ["M9", 487.000, 31.970],
  ["M9", 487.000, 37.970],
  ["M9", 481.000, 25.970],
  ["M9", 481.000, 31.970],
  ["M9", 481.000, 37.970],
  ["M9", 475.000, 25.970],
  ["M9", 475.000, 31.970],
  ["M9", 475.000, 37.970],
  ["M9", 37.000, 75.970],
  ["M9", 37.000, 81.970],
  ["M9", 37.000, 87.970],
  ["M9", 31.000, 75.970],
  ["M9", 31.000, 81.970],
  ["M9", 31.000, 87.970],
  ["M9", 25.000, 75.970],
  ["M9", 25.000, 81.970],
  ["M9", 25.000, 87.970],
  ["M9", 133.000, 75.970],
  ["M9", 133.000, 81.970],
  ["M9", 133.000, 87.970],
  ["M9", 127.000, 75.970],
  ["M9", 127.000, 81.970],
  ["M9", 127.000, 87.970],
  ["M9", 235.000, 75.970],
  ["M9", 235.000, 81.970],
  ["M9", 235.000, 87.970],
  ["M9", 229.000, 75.970],
  ["M9", 229.000, 81.970],
  ["M9", 229.000, 87.970],
  ["M9", 223.000, 75.970],
  ["M9", 223.000, 81.970],
  ["M9", 223.000, 87.970],
  ["M9", 337.000, 75.970],
  ["M9", 337.000, 81.970],
  ["M9", 337.000, 87.970],
  ["M9", 331.000, 75.970],
  ["M9", 331.000, 81.970],
  ["M9", 331.000, 87.970],
  ["M9", 325.000, 75.970],
  ["M9", 325.000, 81.970],
  ["M9", 325.000, 87.970],
  ["M9", 433.000, 75.970],
  ["M9", 433.000, 81.970],
  ["M9", 433.000, 87.970],
  ["M9", 427.000, 75.970],
  ["M9", 427.000, 81.970],
  ["M9", 427.000, 87.970],
  ["M9", 535.000, 75.970],
  ["M9", 535.000, 81.970],
  ["M9", 535.000, 87.970],
  ["M9", 529.000, 75.970],
  ["M9", 529.000, 81.970],
  ["M9", 529.000, 87.970],
  ["M9", 523.000, 75.970],
  ["M9", 523.000, 81.970],
  ["M9", 523.000, 87.970],
]
