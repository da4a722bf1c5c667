# Bump feed points of the top, written by scripts/bump_sources.tcl (make signoff/hussar_aar_sources.toml) from the top's power grid
[power]
sources.VDD = [
  ["M9", 34.732, 24.970],
  ["M9", 34.732, 26.970],
  ["M9", 34.732, 28.970],
  ["M9", 34.732, 30.970],
  ["M9", 34.732, 32.970],
  ["M9", 34.732, 34.970],
  ["M9", 34.732, 36.970],
  ["M9", 34.732, 38.970],
  ["M9", 28.482, 24.970],
  ["M9", 28.482, 26.970],
  ["M9", 28.482, 28.970],
  ["M9", 28.482, 30.970],
  ["M9", 28.482, 32.970],
  ["M9", 28.482, 34.970],
  ["M9", 28.482, 36.970],
  ["M9", 28.482, 38.970],
  ["M9", 22.232, 24.970],
  ["M9", 22.232, 26.970],
  ["M9", 22.232, 28.970],
  ["M9", 22.232, 30.970],
  ["M9", 22.232, 32.970],
  ["M9", 22.232, 34.970],
  ["M9", 22.232, 36.970],
  ["M9", 22.232, 38.970],
  ["M9", 134.732, 24.970],
  ["M9", 134.732, 26.970],
  ["M9", 134.732, 28.970],
  ["M9", 134.732, 30.970],
  ["M9", 134.732, 32.970],
  ["M9", 134.732, 34.970],
  ["M9", 134.732, 36.970],
  ["M9", 134.732, 38.970],
  ["M9", 128.482, 24.970],
  ["M9", 128.482, 26.970],
  ["M9", 128.482, 28.970],
  ["M9", 128.482, 30.970],
  ["M9", 128.482, 32.970],
  ["M9", 128.482, 34.970],
  ["M9", 128.482, 36.970],
  ["M9", 128.482, 38.970],
  ["M9", 122.232, 24.970],
  ["M9", 122.232, 26.970],
  ["M9", 122.232, 28.970],
  ["M9", 122.232, 30.970],
  ["M9", 122.232, 32.970],
  ["M9", 122.232, 34.970],
  ["M9", 122.232, 36.970],
  ["M9", 122.232, 38.970],
  ["M9", 234.732, 24.970],
  ["M9", 234.732, 26.970],
  ["M9", 234.732, 28.970],
  ["M9", 234.732, 30.970],
  ["M9", 234.732, 32.970],
  ["M9", 234.732, 34.970],
  ["M9", 234.732, 36.970],
  ["M9", 234.732, 38.970],
  ["M9", 228.482, 24.970],
  ["M9", 228.482, 26.970],
  ["M9", 228.482, 28.970],
  ["M9", 228.482, 30.970],
  ["M9", 228.482, 32.970],
  ["M9", 228.482, 34.970],
  ["M9", 228.482, 36.970],
  ["M9", 228.482, 38.970],
  ["M9", 222.232, 24.970],
  ["M9", 222.232, 26.970],
  ["M9", 222.232, 28.970],
  ["M9", 222.232, 30.970],
  ["M9", 222.232, 32.970],
  ["M9", 222.232, 34.970],
  ["M9", 222.232, 36.970],
  ["M9", 222.232, 38.970],
  ["M9", 334.732, 24.970],
  ["M9", 334.732, 26.970],
  ["M9", 334.732, 28.970],
  ["M9", 334.732, 30.970],
  ["M9", 334.732, 32.970],
  ["M9", 334.732, 34.970],
  ["M9", 334.732, 36.970],
  ["M9", 334.732, 38.970],
  ["M9", 328.482, 24.970],
  ["M9", 328.482, 26.970],
  ["M9", 328.482, 28.970],
  ["M9", 328.482, 30.970],
  ["M9", 328.482, 32.970],
  ["M9", 328.482, 34.970],
  ["M9", 328.482, 36.970],
  ["M9", 328.482, 38.970],
  ["M9", 322.232, 24.970],
  ["M9", 322.232, 26.970],
  ["M9", 322.232, 28.970],
  ["M9", 322.232, 30.970],
  ["M9", 322.232, 32.970],
  ["M9", 322.232, 34.970],
  ["M9", 322.232, 36.970],
  ["M9", 322.232, 38.970],
  ["M9", 434.732, 24.970],
  ["M9", 434.732, 26.970],
  ["M9", 434.732, 28.970],
  ["M9", 434.732, 30.970],
  ["M9", 434.732, 32.970],
  ["M9", 434.732, 34.970],
  ["M9", 434.732, 36.970],
  ["M9", 434.732, 38.970],
  ["M9", 428.482, 24.970],
  ["M9", 428.482, 26.970],
  ["M9", 428.482, 28.970],
  ["M9", 428.482, 30.970],
  ["M9", 428.482, 32.970],
  ["M9", 428.482, 34.970],
  ["M9", 428.482, 36.970],
  ["M9", 428.482, 38.970],
  ["M9", 422.232, 24.970],
  ["M9", 422.232, 26.970],
  ["M9", 422.232, 28.970],
  ["M9", 422.232, 30.970],
  ["M9", 422.232, 32.970],
  ["M9", 422.232, 34.970],
  ["M9", 422.232, 36.970],
  ["M9", 422.232, 38.970],
  ["M9", 534.732, 24.970],
  ["M9", 534.732, 26.970],
  ["M9", 534.732, 28.970],
  ["M9", 534.732, 30.970],
  ["M9", 534.732, 32.970],
  ["M9", 534.732, 34.970],
  ["M9", 534.732, 36.970],
  ["M9", 534.732, 38.970],
  ["M9", 528.482, 24.970],
  ["M9", 528.482, 26.970],
  ["M9", 528.482, 28.970],
  ["M9", 528.482, 30.970],
  ["M9", 528.482, 32.970],
  ["M9", 528.482, 34.970],
  ["M9", 528.482, 36.970],
  ["M9", 528.482, 38.970],
  ["M9", 522.232, 24.970],
  ["M9", 522.232, 26.970],
  ["M9", 522.232, 28.970],
  ["M9", 522.232, 30.970],
  ["M9", 522.232, 32.970],
  ["M9", 522.232, 34.970],
  ["M9", 522.232, 36.970],
  ["M9", 522.232, 38.970],
  ["M9", 84.732, 74.970],
  ["M9", 84.732, 76.970],
  ["M9", 84.732, 78.970],
  ["M9", 84.732, 80.970],
  ["M9", 84.732, 82.970],
  ["M9", 84.732, 84.970],
  ["M9", 84.732, 86.970],
  ["M9", 84.732, 88.970],
  ["M9", 78.482, 74.970],
  ["M9", 78.482, 76.970],
  ["M9", 78.482, 78.970],
  ["M9", 78.482, 80.970],
  ["M9", 78.482, 82.970],
  ["M9", 78.482, 84.970],
  ["M9", 78.482, 86.970],
  ["M9", 78.482, 88.970],
  ["M9", 72.232, 74.970],
  ["M9", 72.232, 76.970],
  ["M9", 72.232, 78.970],
  ["M9", 72.232, 80.970],
  ["M9", 72.232, 82.970],
  ["M9", 72.232, 84.970],
  ["M9", 72.232, 86.970],
  ["M9", 72.232, 88.970],
  ["M9", 184.732, 74.970],
  ["M9", 184.732, 76.970],
  ["M9", 184.732, 78.970],
  ["M9", 184.732, 80.970],
  ["M9", 184.732, 82.970],
  ["M9", 184.732, 84.970],
  ["M9", 184.732, 86.970],
  ["M9", 184.732, 88.970],
  ["M9", 178.482, 74.970],
  ["M9", 178.482, 76.970],
  ["M9", 178.482, 78.970],
  ["M9", 178.482, 80.970],
  ["M9", 178.482, 82.970],
  ["M9", 178.482, 84.970],
  ["M9", 178.482, 86.970],
  ["M9", 178.482, 88.970],
  ["M9", 172.232, 74.970],
  ["M9", 172.232, 76.970],
  ["M9", 172.232, 78.970],
  ["M9", 172.232, 80.970],
  ["M9", 172.232, 82.970],
  ["M9", 172.232, 84.970],
  ["M9", 172.232, 86.970],
  ["M9", 172.232, 88.970],
  ["M9", 284.732, 74.970],
  ["M9", 284.732, 76.970],
  ["M9", 284.732, 78.970],
  ["M9", 284.732, 80.970],
  ["M9", 284.732, 82.970],
  ["M9", 284.732, 84.970],
  ["M9", 284.732, 86.970],
  ["M9", 284.732, 88.970],
  ["M9", 278.482, 74.970],
  ["M9", 278.482, 76.970],
  ["M9", 278.482, 78.970],
  ["M9", 278.482, 80.970],
  ["M9", 278.482, 82.970],
  ["M9", 278.482, 84.970],
  ["M9", 278.482, 86.970],
  ["M9", 278.482, 88.970],
  ["M9", 272.232, 74.970],
  ["M9", 272.232, 76.970],
  ["M9", 272.232, 78.970],
  ["M9", 272.232, 80.970],
  ["M9", 272.232, 82.970],
  ["M9", 272.232, 84.970],
  ["M9", 272.232, 86.970],
  ["M9", 272.232, 88.970],
  ["M9", 384.732, 74.970],
  ["M9", 384.732, 76.970],
  ["M9", 384.732, 78.970],
  ["M9", 384.732, 80.970],
  ["M9", 384.732, 82.970],
  ["M9", 384.732, 84.970],
  ["M9", 384.732, 86.970],
  ["M9", 384.732, 88.970],
  ["M9", 378.482, 74.970],
  ["M9", 378.482, 76.970],
  ["M9", 378.482, 78.970],
  ["M9", 378.482, 80.970],
  ["M9", 378.482, 82.970],
  ["M9", 378.482, 84.970],
  ["M9", 378.482, 86.970],
  ["M9", 378.482, 88.970],
  ["M9", 372.232, 74.970],
  ["M9", 372.232, 76.970],
  ["M9", 372.232, 78.970],
  ["M9", 372.232, 80.970],
  ["M9", 372.232, 82.970],
  ["M9", 372.232, 84.970],
  ["M9", 372.232, 86.970],
  ["M9", 372.232, 88.970],
  ["M9", 484.732, 74.970],
  ["M9", 484.732, 76.970],
  ["M9", 484.732, 78.970],
  ["M9", 484.732, 80.970],
  ["M9", 484.732, 82.970],
  ["M9", 484.732, 84.970],
  ["M9", 484.732, 86.970],
  ["M9", 484.732, 88.970],
  ["M9", 478.482, 74.970],
  ["M9", 478.482, 76.970],
  ["M9", 478.482, 78.970],
  ["M9", 478.482, 80.970],
  ["M9", 478.482, 82.970],
  ["M9", 478.482, 84.970],
  ["M9", 478.482, 86.970],
  ["M9", 478.482, 88.970],
  ["M9", 472.232, 74.970],
  ["M9", 472.232, 76.970],
  ["M9", 472.232, 78.970],
  ["M9", 472.232, 80.970],
  ["M9", 472.232, 82.970],
  ["M9", 472.232, 84.970],
  ["M9", 472.232, 86.970],
  ["M9", 472.232, 88.970],
]
sources.VSS = [
  ["M9", 87.857, 24.970],
  ["M9", 87.857, 26.970],
  ["M9", 87.857, 28.970],
  ["M9", 87.857, 30.970],
  ["M9", 87.857, 32.970],
  ["M9", 87.857, 34.970],
  ["M9", 87.857, 36.970],
  ["M9", 87.857, 38.970],
  ["M9", 81.607, 24.970],
  ["M9", 81.607, 26.970],
  ["M9", 81.607, 28.970],
  ["M9", 81.607, 30.970],
  ["M9", 81.607, 32.970],
  ["M9", 81.607, 34.970],
  ["M9", 81.607, 36.970],
  ["M9", 81.607, 38.970],
  ["M9", 75.357, 24.970],
  ["M9", 75.357, 26.970],
  ["M9", 75.357, 28.970],
  ["M9", 75.357, 30.970],
  ["M9", 75.357, 32.970],
  ["M9", 75.357, 34.970],
  ["M9", 75.357, 36.970],
  ["M9", 75.357, 38.970],
  ["M9", 187.857, 24.970],
  ["M9", 187.857, 26.970],
  ["M9", 187.857, 28.970],
  ["M9", 187.857, 30.970],
  ["M9", 187.857, 32.970],
  ["M9", 187.857, 34.970],
  ["M9", 187.857, 36.970],
  ["M9", 187.857, 38.970],
  ["M9", 181.607, 24.970],
  ["M9", 181.607, 26.970],
  ["M9", 181.607, 28.970],
  ["M9", 181.607, 30.970],
  ["M9", 181.607, 32.970],
  ["M9", 181.607, 34.970],
  ["M9", 181.607, 36.970],
  ["M9", 181.607, 38.970],
  ["M9", 175.357, 24.970],
  ["M9", 175.357, 26.970],
  ["M9", 175.357, 28.970],
  ["M9", 175.357, 30.970],
  ["M9", 175.357, 32.970],
  ["M9", 175.357, 34.970],
  ["M9", 175.357, 36.970],
  ["M9", 175.357, 38.970],
  ["M9", 287.857, 24.970],
  ["M9", 287.857, 26.970],
  ["M9", 287.857, 28.970],
  ["M9", 287.857, 30.970],
  ["M9", 287.857, 32.970],
  ["M9", 287.857, 34.970],
  ["M9", 287.857, 36.970],
  ["M9", 287.857, 38.970],
  ["M9", 281.607, 24.970],
  ["M9", 281.607, 26.970],
  ["M9", 281.607, 28.970],
  ["M9", 281.607, 30.970],
  ["M9", 281.607, 32.970],
  ["M9", 281.607, 34.970],
  ["M9", 281.607, 36.970],
  ["M9", 281.607, 38.970],
  ["M9", 275.357, 24.970],
  ["M9", 275.357, 26.970],
  ["M9", 275.357, 28.970],
  ["M9", 275.357, 30.970],
  ["M9", 275.357, 32.970],
  ["M9", 275.357, 34.970],
  ["M9", 275.357, 36.970],
  ["M9", 275.357, 38.970],
  ["M9", 387.857, 24.970],
  ["M9", 387.857, 26.970],
  ["M9", 387.857, 28.970],
  ["M9", 387.857, 30.970],
  ["M9", 387.857, 32.970],
  ["M9", 387.857, 34.970],
  ["M9", 387.857, 36.970],
  ["M9", 387.857, 38.970],
  ["M9", 381.607, 24.970],
  ["M9", 381.607, 26.970],
  ["M9", 381.607, 28.970],
  ["M9", 381.607, 30.970],
  ["M9", 381.607, 32.970],
  ["M9", 381.607, 34.970],
  ["M9", 381.607, 36.970],
  ["M9", 381.607, 38.970],
  ["M9", 375.357, 24.970],
  ["M9", 375.357, 26.970],
  ["M9", 375.357, 28.970],
  ["M9", 375.357, 30.970],
  ["M9", 375.357, 32.970],
  ["M9", 375.357, 34.970],
  ["M9", 375.357, 36.970],
  ["M9", 375.357, 38.970],
  ["M9", 487.857, 24.970],
  ["M9", 487.857, 26.970],
  ["M9", 487.857, 28.970],
  ["M9", 487.857, 30.970],
  ["M9", 487.857, 32.970],
  ["M9", 487.857, 34.970],
  ["M9", 487.857, 36.970],
  ["M9", 487.857, 38.970],
  ["M9", 481.607, 24.970],
  ["M9", 481.607, 26.970],
  ["M9", 481.607, 28.970],
  ["M9", 481.607, 30.970],
  ["M9", 481.607, 32.970],
  ["M9", 481.607, 34.970],
  ["M9", 481.607, 36.970],
  ["M9", 481.607, 38.970],
  ["M9", 475.357, 24.970],
  ["M9", 475.357, 26.970],
  ["M9", 475.357, 28.970],
  ["M9", 475.357, 30.970],
  ["M9", 475.357, 32.970],
  ["M9", 475.357, 34.970],
  ["M9", 475.357, 36.970],
  ["M9", 475.357, 38.970],
  ["M9", 37.857, 74.970],
  ["M9", 37.857, 76.970],
  ["M9", 37.857, 78.970],
  ["M9", 37.857, 80.970],
  ["M9", 37.857, 82.970],
  ["M9", 37.857, 84.970],
  ["M9", 37.857, 86.970],
  ["M9", 37.857, 88.970],
  ["M9", 31.607, 74.970],
  ["M9", 31.607, 76.970],
  ["M9", 31.607, 78.970],
  ["M9", 31.607, 80.970],
  ["M9", 31.607, 82.970],
  ["M9", 31.607, 84.970],
  ["M9", 31.607, 86.970],
  ["M9", 31.607, 88.970],
  ["M9", 25.357, 74.970],
  ["M9", 25.357, 76.970],
  ["M9", 25.357, 78.970],
  ["M9", 25.357, 80.970],
  ["M9", 25.357, 82.970],
  ["M9", 25.357, 84.970],
  ["M9", 25.357, 86.970],
  ["M9", 25.357, 88.970],
  ["M9", 137.857, 74.970],
  ["M9", 137.857, 76.970],
  ["M9", 137.857, 78.970],
  ["M9", 137.857, 80.970],
  ["M9", 137.857, 82.970],
  ["M9", 137.857, 84.970],
  ["M9", 137.857, 86.970],
  ["M9", 137.857, 88.970],
  ["M9", 131.607, 74.970],
  ["M9", 131.607, 76.970],
  ["M9", 131.607, 78.970],
  ["M9", 131.607, 80.970],
  ["M9", 131.607, 82.970],
  ["M9", 131.607, 84.970],
  ["M9", 131.607, 86.970],
  ["M9", 131.607, 88.970],
  ["M9", 125.357, 74.970],
  ["M9", 125.357, 76.970],
  ["M9", 125.357, 78.970],
  ["M9", 125.357, 80.970],
  ["M9", 125.357, 82.970],
  ["M9", 125.357, 84.970],
  ["M9", 125.357, 86.970],
  ["M9", 125.357, 88.970],
  ["M9", 237.857, 74.970],
  ["M9", 237.857, 76.970],
  ["M9", 237.857, 78.970],
  ["M9", 237.857, 80.970],
  ["M9", 237.857, 82.970],
  ["M9", 237.857, 84.970],
  ["M9", 237.857, 86.970],
  ["M9", 237.857, 88.970],
  ["M9", 231.607, 74.970],
  ["M9", 231.607, 76.970],
  ["M9", 231.607, 78.970],
  ["M9", 231.607, 80.970],
  ["M9", 231.607, 82.970],
  ["M9", 231.607, 84.970],
  ["M9", 231.607, 86.970],
  ["M9", 231.607, 88.970],
  ["M9", 225.357, 74.970],
  ["M9", 225.357, 76.970],
  ["M9", 225.357, 78.970],
  ["M9", 225.357, 80.970],
  ["M9", 225.357, 82.970],
  ["M9", 225.357, 84.970],
  ["M9", 225.357, 86.970],
  ["M9", 225.357, 88.970],
  ["M9", 337.857, 74.970],
  ["M9", 337.857, 76.970],
  ["M9", 337.857, 78.970],
  ["M9", 337.857, 80.970],
  ["M9", 337.857, 82.970],
  ["M9", 337.857, 84.970],
  ["M9", 337.857, 86.970],
  ["M9", 337.857, 88.970],
  ["M9", 331.607, 74.970],
  ["M9", 331.607, 76.970],
  ["M9", 331.607, 78.970],
  ["M9", 331.607, 80.970],
  ["M9", 331.607, 82.970],
  ["M9", 331.607, 84.970],
  ["M9", 331.607, 86.970],
  ["M9", 331.607, 88.970],
  ["M9", 325.357, 74.970],
  ["M9", 325.357, 76.970],
  ["M9", 325.357, 78.970],
  ["M9", 325.357, 80.970],
  ["M9", 325.357, 82.970],
  ["M9", 325.357, 84.970],
  ["M9", 325.357, 86.970],
  ["M9", 325.357, 88.970],
  ["M9", 437.857, 74.970],
  ["M9", 437.857, 76.970],
  ["M9", 437.857, 78.970],
  ["M9", 437.857, 80.970],
  ["M9", 437.857, 82.970],
  ["M9", 437.857, 84.970],
  ["M9", 437.857, 86.970],
  ["M9", 437.857, 88.970],
  ["M9", 431.607, 74.970],
  ["M9", 431.607, 76.970],
  ["M9", 431.607, 78.970],
  ["M9", 431.607, 80.970],
  ["M9", 431.607, 82.970],
  ["M9", 431.607, 84.970],
  ["M9", 431.607, 86.970],
  ["M9", 431.607, 88.970],
  ["M9", 425.357, 74.970],
  ["M9", 425.357, 76.970],
  ["M9", 425.357, 78.970],
  ["M9", 425.357, 80.970],
  ["M9", 425.357, 82.970],
  ["M9", 425.357, 84.970],
  ["M9", 425.357, 86.970],
  ["M9", 425.357, 88.970],
  ["M9", 537.857, 74.970],
  ["M9", 537.857, 76.970],
  ["M9", 537.857, 78.970],
  ["M9", 537.857, 80.970],
  ["M9", 537.857, 82.970],
  ["M9", 537.857, 84.970],
  ["M9", 537.857, 86.970],
  ["M9", 537.857, 88.970],
  ["M9", 531.607, 74.970],
  ["M9", 531.607, 76.970],
  ["M9", 531.607, 78.970],
  ["M9", 531.607, 80.970],
  ["M9", 531.607, 82.970],
  ["M9", 531.607, 84.970],
  ["M9", 531.607, 86.970],
  ["M9", 531.607, 88.970],
  ["M9", 525.357, 74.970],
  ["M9", 525.357, 76.970],
  ["M9", 525.357, 78.970],
  ["M9", 525.357, 80.970],
  ["M9", 525.357, 82.970],
  ["M9", 525.357, 84.970],
  ["M9", 525.357, 86.970],
  ["M9", 525.357, 88.970],
]
