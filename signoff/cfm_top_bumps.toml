# ----------------------------------------------------------------------
# cfm_top_bumps.toml
# Bump feed points of the top's supply nets
# ----------------------------------------------------------------------

# Written by make bumps-cfm_top (flow/cfm_top/bumps.tcl) from the power
# grid stage's database: a 10 x 7 array at 50.0 um over the die,
# 16.0 um pads, points every 4.0 um along the M9 straps under them.

[power.sources]
VDD = [
  ["M9", 32.360, 25.060],
  ["M9", 32.360, 29.060],
  ["M9", 32.360, 33.060],
  ["M9", 32.360, 37.060],
  ["M9", 32.360, 41.060],
  ["M9", 32.360, 125.060],
  ["M9", 32.360, 129.060],
  ["M9", 32.360, 133.060],
  ["M9", 32.360, 137.060],
  ["M9", 32.360, 141.060],
  ["M9", 32.360, 225.060],
  ["M9", 32.360, 229.060],
  ["M9", 32.360, 233.060],
  ["M9", 32.360, 237.060],
  ["M9", 32.360, 241.060],
  ["M9", 32.360, 325.060],
  ["M9", 32.360, 329.060],
  ["M9", 32.360, 333.060],
  ["M9", 32.360, 337.060],
  ["M9", 32.360, 341.060],
  ["M9", 82.360, 75.060],
  ["M9", 82.360, 79.060],
  ["M9", 82.360, 83.060],
  ["M9", 82.360, 87.060],
  ["M9", 82.360, 91.060],
  ["M9", 82.360, 175.060],
  ["M9", 82.360, 179.060],
  ["M9", 82.360, 183.060],
  ["M9", 82.360, 187.060],
  ["M9", 82.360, 191.060],
  ["M9", 82.360, 275.060],
  ["M9", 82.360, 279.060],
  ["M9", 82.360, 283.060],
  ["M9", 82.360, 287.060],
  ["M9", 82.360, 291.060],
  ["M9", 132.360, 25.060],
  ["M9", 132.360, 29.060],
  ["M9", 132.360, 33.060],
  ["M9", 132.360, 37.060],
  ["M9", 132.360, 41.060],
  ["M9", 132.360, 125.060],
  ["M9", 132.360, 129.060],
  ["M9", 132.360, 133.060],
  ["M9", 132.360, 137.060],
  ["M9", 132.360, 141.060],
  ["M9", 132.360, 225.060],
  ["M9", 132.360, 229.060],
  ["M9", 132.360, 233.060],
  ["M9", 132.360, 237.060],
  ["M9", 132.360, 241.060],
  ["M9", 132.360, 325.060],
  ["M9", 132.360, 329.060],
  ["M9", 132.360, 333.060],
  ["M9", 132.360, 337.060],
  ["M9", 132.360, 341.060],
  ["M9", 182.360, 75.060],
  ["M9", 182.360, 79.060],
  ["M9", 182.360, 83.060],
  ["M9", 182.360, 87.060],
  ["M9", 182.360, 91.060],
  ["M9", 182.360, 175.060],
  ["M9", 182.360, 179.060],
  ["M9", 182.360, 183.060],
  ["M9", 182.360, 187.060],
  ["M9", 182.360, 191.060],
  ["M9", 182.360, 275.060],
  ["M9", 182.360, 279.060],
  ["M9", 182.360, 283.060],
  ["M9", 182.360, 287.060],
  ["M9", 182.360, 291.060],
  ["M9", 232.360, 25.060],
  ["M9", 232.360, 29.060],
  ["M9", 232.360, 33.060],
  ["M9", 232.360, 37.060],
  ["M9", 232.360, 41.060],
  ["M9", 232.360, 125.060],
  ["M9", 232.360, 129.060],
  ["M9", 232.360, 133.060],
  ["M9", 232.360, 137.060],
  ["M9", 232.360, 141.060],
  ["M9", 232.360, 225.060],
  ["M9", 232.360, 229.060],
  ["M9", 232.360, 233.060],
  ["M9", 232.360, 237.060],
  ["M9", 232.360, 241.060],
  ["M9", 232.360, 325.060],
  ["M9", 232.360, 329.060],
  ["M9", 232.360, 333.060],
  ["M9", 232.360, 337.060],
  ["M9", 232.360, 341.060],
  ["M9", 282.360, 75.060],
  ["M9", 282.360, 79.060],
  ["M9", 282.360, 83.060],
  ["M9", 282.360, 87.060],
  ["M9", 282.360, 91.060],
  ["M9", 282.360, 175.060],
  ["M9", 282.360, 179.060],
  ["M9", 282.360, 183.060],
  ["M9", 282.360, 187.060],
  ["M9", 282.360, 191.060],
  ["M9", 282.360, 275.060],
  ["M9", 282.360, 279.060],
  ["M9", 282.360, 283.060],
  ["M9", 282.360, 287.060],
  ["M9", 282.360, 291.060],
  ["M9", 332.360, 25.060],
  ["M9", 332.360, 29.060],
  ["M9", 332.360, 33.060],
  ["M9", 332.360, 37.060],
  ["M9", 332.360, 41.060],
  ["M9", 332.360, 125.060],
  ["M9", 332.360, 129.060],
  ["M9", 332.360, 133.060],
  ["M9", 332.360, 137.060],
  ["M9", 332.360, 141.060],
  ["M9", 332.360, 225.060],
  ["M9", 332.360, 229.060],
  ["M9", 332.360, 233.060],
  ["M9", 332.360, 237.060],
  ["M9", 332.360, 241.060],
  ["M9", 332.360, 325.060],
  ["M9", 332.360, 329.060],
  ["M9", 332.360, 333.060],
  ["M9", 332.360, 337.060],
  ["M9", 332.360, 341.060],
  ["M9", 382.360, 75.060],
  ["M9", 382.360, 79.060],
  ["M9", 382.360, 83.060],
  ["M9", 382.360, 87.060],
  ["M9", 382.360, 91.060],
  ["M9", 382.360, 175.060],
  ["M9", 382.360, 179.060],
  ["M9", 382.360, 183.060],
  ["M9", 382.360, 187.060],
  ["M9", 382.360, 191.060],
  ["M9", 382.360, 275.060],
  ["M9", 382.360, 279.060],
  ["M9", 382.360, 283.060],
  ["M9", 382.360, 287.060],
  ["M9", 382.360, 291.060],
  ["M9", 432.360, 25.060],
  ["M9", 432.360, 29.060],
  ["M9", 432.360, 33.060],
  ["M9", 432.360, 37.060],
  ["M9", 432.360, 41.060],
  ["M9", 432.360, 125.060],
  ["M9", 432.360, 129.060],
  ["M9", 432.360, 133.060],
  ["M9", 432.360, 137.060],
  ["M9", 432.360, 141.060],
  ["M9", 432.360, 225.060],
  ["M9", 432.360, 229.060],
  ["M9", 432.360, 233.060],
  ["M9", 432.360, 237.060],
  ["M9", 432.360, 241.060],
  ["M9", 432.360, 325.060],
  ["M9", 432.360, 329.060],
  ["M9", 432.360, 333.060],
  ["M9", 432.360, 337.060],
  ["M9", 432.360, 341.060],
  ["M9", 482.360, 75.060],
  ["M9", 482.360, 79.060],
  ["M9", 482.360, 83.060],
  ["M9", 482.360, 87.060],
  ["M9", 482.360, 91.060],
  ["M9", 482.360, 175.060],
  ["M9", 482.360, 179.060],
  ["M9", 482.360, 183.060],
  ["M9", 482.360, 187.060],
  ["M9", 482.360, 191.060],
  ["M9", 482.360, 275.060],
  ["M9", 482.360, 279.060],
  ["M9", 482.360, 283.060],
  ["M9", 482.360, 287.060],
  ["M9", 482.360, 291.060],
]
VSS = [
  ["M9", 29.160, 75.060],
  ["M9", 29.160, 79.060],
  ["M9", 29.160, 83.060],
  ["M9", 29.160, 87.060],
  ["M9", 29.160, 91.060],
  ["M9", 29.160, 175.060],
  ["M9", 29.160, 179.060],
  ["M9", 29.160, 183.060],
  ["M9", 29.160, 187.060],
  ["M9", 29.160, 191.060],
  ["M9", 29.160, 275.060],
  ["M9", 29.160, 279.060],
  ["M9", 29.160, 283.060],
  ["M9", 29.160, 287.060],
  ["M9", 29.160, 291.060],
  ["M9", 79.160, 25.060],
  ["M9", 79.160, 29.060],
  ["M9", 79.160, 33.060],
  ["M9", 79.160, 37.060],
  ["M9", 79.160, 41.060],
  ["M9", 79.160, 125.060],
  ["M9", 79.160, 129.060],
  ["M9", 79.160, 133.060],
  ["M9", 79.160, 137.060],
  ["M9", 79.160, 141.060],
  ["M9", 79.160, 225.060],
  ["M9", 79.160, 229.060],
  ["M9", 79.160, 233.060],
  ["M9", 79.160, 237.060],
  ["M9", 79.160, 241.060],
  ["M9", 79.160, 325.060],
  ["M9", 79.160, 329.060],
  ["M9", 79.160, 333.060],
  ["M9", 79.160, 337.060],
  ["M9", 79.160, 341.060],
  ["M9", 129.160, 75.060],
  ["M9", 129.160, 79.060],
  ["M9", 129.160, 83.060],
  ["M9", 129.160, 87.060],
  ["M9", 129.160, 91.060],
  ["M9", 129.160, 175.060],
  ["M9", 129.160, 179.060],
  ["M9", 129.160, 183.060],
  ["M9", 129.160, 187.060],
  ["M9", 129.160, 191.060],
  ["M9", 129.160, 275.060],
  ["M9", 129.160, 279.060],
  ["M9", 129.160, 283.060],
  ["M9", 129.160, 287.060],
  ["M9", 129.160, 291.060],
  ["M9", 179.160, 25.060],
  ["M9", 179.160, 29.060],
  ["M9", 179.160, 33.060],
  ["M9", 179.160, 37.060],
  ["M9", 179.160, 41.060],
  ["M9", 179.160, 125.060],
  ["M9", 179.160, 129.060],
  ["M9", 179.160, 133.060],
  ["M9", 179.160, 137.060],
  ["M9", 179.160, 141.060],
  ["M9", 179.160, 225.060],
  ["M9", 179.160, 229.060],
  ["M9", 179.160, 233.060],
  ["M9", 179.160, 237.060],
  ["M9", 179.160, 241.060],
  ["M9", 179.160, 325.060],
  ["M9", 179.160, 329.060],
  ["M9", 179.160, 333.060],
  ["M9", 179.160, 337.060],
  ["M9", 179.160, 341.060],
  ["M9", 229.160, 75.060],
  ["M9", 229.160, 79.060],
  ["M9", 229.160, 83.060],
  ["M9", 229.160, 87.060],
  ["M9", 229.160, 91.060],
  ["M9", 229.160, 175.060],
  ["M9", 229.160, 179.060],
  ["M9", 229.160, 183.060],
  ["M9", 229.160, 187.060],
  ["M9", 229.160, 191.060],
  ["M9", 229.160, 275.060],
  ["M9", 229.160, 279.060],
  ["M9", 229.160, 283.060],
  ["M9", 229.160, 287.060],
  ["M9", 229.160, 291.060],
  ["M9", 279.160, 25.060],
  ["M9", 279.160, 29.060],
  ["M9", 279.160, 33.060],
  ["M9", 279.160, 37.060],
  ["M9", 279.160, 41.060],
  ["M9", 279.160, 125.060],
  ["M9", 279.160, 129.060],
  ["M9", 279.160, 133.060],
  ["M9", 279.160, 137.060],
  ["M9", 279.160, 141.060],
  ["M9", 279.160, 225.060],
  ["M9", 279.160, 229.060],
  ["M9", 279.160, 233.060],
  ["M9", 279.160, 237.060],
  ["M9", 279.160, 241.060],
  ["M9", 279.160, 325.060],
  ["M9", 279.160, 329.060],
  ["M9", 279.160, 333.060],
  ["M9", 279.160, 337.060],
  ["M9", 279.160, 341.060],
  ["M9", 329.160, 75.060],
  ["M9", 329.160, 79.060],
  ["M9", 329.160, 83.060],
  ["M9", 329.160, 87.060],
  ["M9", 329.160, 91.060],
  ["M9", 329.160, 175.060],
  ["M9", 329.160, 179.060],
  ["M9", 329.160, 183.060],
  ["M9", 329.160, 187.060],
  ["M9", 329.160, 191.060],
  ["M9", 329.160, 275.060],
  ["M9", 329.160, 279.060],
  ["M9", 329.160, 283.060],
  ["M9", 329.160, 287.060],
  ["M9", 329.160, 291.060],
  ["M9", 379.160, 25.060],
  ["M9", 379.160, 29.060],
  ["M9", 379.160, 33.060],
  ["M9", 379.160, 37.060],
  ["M9", 379.160, 41.060],
  ["M9", 379.160, 125.060],
  ["M9", 379.160, 129.060],
  ["M9", 379.160, 133.060],
  ["M9", 379.160, 137.060],
  ["M9", 379.160, 141.060],
  ["M9", 379.160, 225.060],
  ["M9", 379.160, 229.060],
  ["M9", 379.160, 233.060],
  ["M9", 379.160, 237.060],
  ["M9", 379.160, 241.060],
  ["M9", 379.160, 325.060],
  ["M9", 379.160, 329.060],
  ["M9", 379.160, 333.060],
  ["M9", 379.160, 337.060],
  ["M9", 379.160, 341.060],
  ["M9", 429.160, 75.060],
  ["M9", 429.160, 79.060],
  ["M9", 429.160, 83.060],
  ["M9", 429.160, 87.060],
  ["M9", 429.160, 91.060],
  ["M9", 429.160, 175.060],
  ["M9", 429.160, 179.060],
  ["M9", 429.160, 183.060],
  ["M9", 429.160, 187.060],
  ["M9", 429.160, 191.060],
  ["M9", 429.160, 275.060],
  ["M9", 429.160, 279.060],
  ["M9", 429.160, 283.060],
  ["M9", 429.160, 287.060],
  ["M9", 429.160, 291.060],
  ["M9", 479.160, 25.060],
  ["M9", 479.160, 29.060],
  ["M9", 479.160, 33.060],
  ["M9", 479.160, 37.060],
  ["M9", 479.160, 41.060],
  ["M9", 479.160, 125.060],
  ["M9", 479.160, 129.060],
  ["M9", 479.160, 133.060],
  ["M9", 479.160, 137.060],
  ["M9", 479.160, 141.060],
  ["M9", 479.160, 225.060],
  ["M9", 479.160, 229.060],
  ["M9", 479.160, 233.060],
  ["M9", 479.160, 237.060],
  ["M9", 479.160, 241.060],
  ["M9", 479.160, 325.060],
  ["M9", 479.160, 329.060],
  ["M9", 479.160, 333.060],
  ["M9", 479.160, 337.060],
  ["M9", 479.160, 341.060],
]
