# Bump feed points of the top, written by scripts/bump_sources.tcl (make signoff/hussar_aar_sources.toml) from the top's power grid
[power]
sources.VDD = [
  ["M9", 34.000, 24.620],
  ["M9", 34.000, 30.620],
  ["M9", 34.000, 36.620],
  ["M9", 28.000, 24.620],
  ["M9", 28.000, 30.620],
  ["M9", 28.000, 36.620],
  ["M9", 136.000, 24.620],
  ["M9", 136.000, 30.620],
  ["M9", 136.000, 36.620],
  ["M9", 130.000, 24.620],
  ["M9", 130.000, 30.620],
  ["M9", 130.000, 36.620],
  ["M9", 124.000, 24.620],
  ["M9", 124.000, 30.620],
  ["M9", 124.000, 36.620],
  ["M9", 238.000, 24.620],
  ["M9", 238.000, 30.620],
  ["M9", 238.000, 36.620],
  ["M9", 232.000, 24.620],
  ["M9", 232.000, 30.620],
  ["M9", 232.000, 36.620],
  ["M9", 226.000, 24.620],
  ["M9", 226.000, 30.620],
  ["M9", 226.000, 36.620],
  ["M9", 334.000, 24.620],
  ["M9", 334.000, 30.620],
  ["M9", 334.000, 36.620],
  ["M9", 328.000, 24.620],
  ["M9", 328.000, 30.620],
  ["M9", 328.000, 36.620],
  ["M9", 436.000, 24.620],
  ["M9", 436.000, 30.620],
  ["M9", 436.000, 36.620],
  ["M9", 430.000, 24.620],
  ["M9", 430.000, 30.620],
  ["M9", 430.000, 36.620],
  ["M9", 424.000, 24.620],
  ["M9", 424.000, 30.620],
  ["M9", 424.000, 36.620],
  ["M9", 538.000, 24.620],
  ["M9", 538.000, 30.620],
  ["M9", 538.000, 36.620],
  ["M9", 532.000, 24.620],
  ["M9", 532.000, 30.620],
  ["M9", 532.000, 36.620],
  ["M9", 526.000, 24.620],
  ["M9", 526.000, 30.620],
  ["M9", 526.000, 36.620],
  ["M9", 88.000, 74.620],
  ["M9", 88.000, 80.620],
  ["M9", 88.000, 86.620],
  ["M9", 82.000, 74.620],
  ["M9", 82.000, 80.620],
  ["M9", 82.000, 86.620],
  ["M9", 76.000, 74.620],
  ["M9", 76.000, 80.620],
  ["M9", 76.000, 86.620],
  ["M9", 184.000, 74.620],
  ["M9", 184.000, 80.620],
  ["M9", 184.000, 86.620],
  ["M9", 178.000, 74.620],
  ["M9", 178.000, 80.620],
  ["M9", 178.000, 86.620],
  ["M9", 286.000, 74.620],
  ["M9", 286.000, 80.620],
  ["M9", 286.000, 86.620],
  ["M9", 280.000, 74.620],
  ["M9", 280.000, 80.620],
  ["M9", 280.000, 86.620],
  ["M9", 274.000, 74.620],
  ["M9", 274.000, 80.620],
  ["M9", 274.000, 86.620],
  ["M9", 388.000, 74.620],
  ["M9", 388.000, 80.620],
  ["M9", 388.000, 86.620],
  ["M9", 382.000, 74.620],
  ["M9", 382.000, 80.620],
  ["M9", 382.000, 86.620],
  ["M9", 376.000, 74.620],
  ["M9", 376.000, 80.620],
  ["M9", 376.000, 86.620],
  ["M9", 484.000, 74.620],
  ["M9", 484.000, 80.620],
  ["M9", 484.000, 86.620],
  ["M9", 478.000, 74.620],
  ["M9", 478.000, 80.620],
  ["M9", 478.000, 86.620],
]
sources.VSS = [
  ["M9", 85.000, 24.620],
  ["M9", 85.000, 30.620],
  ["M9", 85.000, 36.620],
  ["M9", 79.000, 24.620],
  ["M9", 79.000, 30.620],
  ["M9", 79.000, 36.620],
  ["M9", 73.000, 24.620],
  ["M9", 73.000, 30.620],
  ["M9", 73.000, 36.620],
  ["M9", 187.000, 24.620],
  ["M9", 187.000, 30.620],
  ["M9", 187.000, 36.620],
  ["M9", 181.000, 24.620],
  ["M9", 181.000, 30.620],
  ["M9", 181.000, 36.620],
  ["M9", 175.000, 24.620],
  ["M9", 175.000, 30.620],
  ["M9", 175.000, 36.620],
  ["M9", 283.000, 24.620],
  ["M9", 283.000, 30.620],
  ["M9", 283.000, 36.620],
  ["M9", 277.000, 24.620],
  ["M9", 277.000, 30.620],
  ["M9", 277.000, 36.620],
  ["M9", 385.000, 24.620],
  ["M9", 385.000, 30.620],
  ["M9", 385.000, 36.620],
  ["M9", 379.000, 24.620],
  ["M9", 379.000, 30.620],
  ["M9", 379.000, 36.620],
  ["M9", 373.000, 24.620],
  ["M9", 373.000, 30.620],
  ["M9", 373.000, 36.620],
  ["M9", 487.000, 24.620],
  ["M9", 487.000, 30.620],
  ["M9", 487.000, 36.620],
  ["M9", 481.000, 24.620],
  ["M9", 481.000, 30.620],
  ["M9", 481.000, 36.620],
  ["M9", 475.000, 24.620],
  ["M9", 475.000, 30.620],
  ["M9", 475.000, 36.620],
  ["M9", 37.000, 74.620],
  ["M9", 37.000, 80.620],
  ["M9", 37.000, 86.620],
  ["M9", 31.000, 74.620],
  ["M9", 31.000, 80.620],
  ["M9", 31.000, 86.620],
  ["M9", 25.000, 74.620],
  ["M9", 25.000, 80.620],
  ["M9", 25.000, 86.620],
  ["M9", 133.000, 74.620],
  ["M9", 133.000, 80.620],
  ["M9", 133.000, 86.620],
  ["M9", 127.000, 74.620],
  ["M9", 127.000, 80.620],
  ["M9", 127.000, 86.620],
  ["M9", 235.000, 74.620],
  ["M9", 235.000, 80.620],
  ["M9", 235.000, 86.620],
  ["M9", 229.000, 74.620],
  ["M9", 229.000, 80.620],
  ["M9", 229.000, 86.620],
  ["M9", 223.000, 74.620],
  ["M9", 223.000, 80.620],
  ["M9", 223.000, 86.620],
  ["M9", 337.000, 74.620],
  ["M9", 337.000, 80.620],
  ["M9", 337.000, 86.620],
  ["M9", 331.000, 74.620],
  ["M9", 331.000, 80.620],
  ["M9", 331.000, 86.620],
  ["M9", 325.000, 74.620],
  ["M9", 325.000, 80.620],
  ["M9", 325.000, 86.620],
  ["M9", 433.000, 74.620],
  ["M9", 433.000, 80.620],
  ["M9", 433.000, 86.620],
  ["M9", 427.000, 74.620],
  ["M9", 427.000, 80.620],
  ["M9", 427.000, 86.620],
  ["M9", 535.000, 74.620],
  ["M9", 535.000, 80.620],
  ["M9", 535.000, 86.620],
  ["M9", 529.000, 74.620],
  ["M9", 529.000, 80.620],
  ["M9", 529.000, 86.620],
  ["M9", 523.000, 74.620],
  ["M9", 523.000, 80.620],
  ["M9", 523.000, 86.620],
]
