# Bump feed points of hzm_top, written by flow/scripts/top_pdn.tcl
[power]
sources.VDD = [
  ["M9", 314.716, 12.630], ["M9", 314.716, 16.630], ["M9", 314.716, 20.630], ["M9", 314.716, 24.630], ["M9", 314.716, 28.630], ["M9", 309.116, 12.630], ["M9", 309.116, 16.630], ["M9", 309.116, 20.630], ["M9", 309.116, 24.630], ["M9", 309.116, 28.630], ["M9", 303.516, 12.630], ["M9", 303.516, 16.630], ["M9", 303.516, 20.630], ["M9", 303.516, 24.630], ["M9", 303.516, 28.630],
  ["M9", 314.716, 62.630], ["M9", 314.716, 66.630], ["M9", 314.716, 70.630], ["M9", 314.716, 74.630], ["M9", 314.716, 78.630], ["M9", 309.116, 62.630], ["M9", 309.116, 66.630], ["M9", 309.116, 70.630], ["M9", 309.116, 74.630], ["M9", 309.116, 78.630], ["M9", 303.516, 62.630], ["M9", 303.516, 66.630], ["M9", 303.516, 70.630], ["M9", 303.516, 74.630], ["M9", 303.516, 78.630],
  ["M9", 365.116, 62.630], ["M9", 365.116, 66.630], ["M9", 365.116, 70.630], ["M9", 365.116, 74.630], ["M9", 365.116, 78.630], ["M9", 359.516, 62.630], ["M9", 359.516, 66.630], ["M9", 359.516, 70.630], ["M9", 359.516, 74.630], ["M9", 359.516, 78.630], ["M9", 353.916, 62.630], ["M9", 353.916, 66.630], ["M9", 353.916, 70.630], ["M9", 353.916, 74.630], ["M9", 353.916, 78.630],
  ["M9", 415.516, 12.630], ["M9", 415.516, 16.630], ["M9", 415.516, 20.630], ["M9", 415.516, 24.630], ["M9", 415.516, 28.630], ["M9", 409.916, 12.630], ["M9", 409.916, 16.630], ["M9", 409.916, 20.630], ["M9", 409.916, 24.630], ["M9", 409.916, 28.630], ["M9", 404.316, 12.630], ["M9", 404.316, 16.630], ["M9", 404.316, 20.630], ["M9", 404.316, 24.630], ["M9", 404.316, 28.630],
  ["M9", 465.916, 62.630], ["M9", 465.916, 66.630], ["M9", 465.916, 70.630], ["M9", 465.916, 74.630], ["M9", 465.916, 78.630], ["M9", 460.316, 62.630], ["M9", 460.316, 66.630], ["M9", 460.316, 70.630], ["M9", 460.316, 74.630], ["M9", 460.316, 78.630], ["M9", 454.716, 62.630], ["M9", 454.716, 66.630], ["M9", 454.716, 70.630], ["M9", 454.716, 74.630], ["M9", 454.716, 78.630],
  ["M9", 510.716, 12.630], ["M9", 510.716, 16.630], ["M9", 510.716, 20.630], ["M9", 510.716, 24.630], ["M9", 510.716, 28.630], ["M9", 505.116, 12.630], ["M9", 505.116, 16.630], ["M9", 505.116, 20.630], ["M9", 505.116, 24.630], ["M9", 505.116, 28.630],
  ["M9", 510.716, 62.630], ["M9", 510.716, 66.630], ["M9", 510.716, 70.630], ["M9", 510.716, 74.630], ["M9", 510.716, 78.630], ["M9", 505.116, 62.630], ["M9", 505.116, 66.630], ["M9", 505.116, 70.630], ["M9", 505.116, 74.630], ["M9", 505.116, 78.630],
]
sources.VDD_HZ = [
  ["M9", 64.116, 62.630], ["M9", 64.116, 66.630], ["M9", 64.116, 70.630], ["M9", 64.116, 74.630], ["M9", 64.116, 78.630], ["M9", 55.716, 62.630], ["M9", 55.716, 66.630], ["M9", 55.716, 70.630], ["M9", 55.716, 74.630], ["M9", 55.716, 78.630],
  ["M9", 114.516, 12.630], ["M9", 114.516, 16.630], ["M9", 114.516, 20.630], ["M9", 114.516, 24.630], ["M9", 114.516, 28.630], ["M9", 106.116, 12.630], ["M9", 106.116, 16.630], ["M9", 106.116, 20.630], ["M9", 106.116, 24.630], ["M9", 106.116, 28.630],
  ["M9", 164.916, 62.630], ["M9", 164.916, 66.630], ["M9", 164.916, 70.630], ["M9", 164.916, 74.630], ["M9", 164.916, 78.630], ["M9", 156.516, 62.630], ["M9", 156.516, 66.630], ["M9", 156.516, 70.630], ["M9", 156.516, 74.630], ["M9", 156.516, 78.630],
  ["M9", 215.316, 12.630], ["M9", 215.316, 16.630], ["M9", 215.316, 20.630], ["M9", 215.316, 24.630], ["M9", 215.316, 28.630], ["M9", 206.916, 12.630], ["M9", 206.916, 16.630], ["M9", 206.916, 20.630], ["M9", 206.916, 24.630], ["M9", 206.916, 28.630],
  ["M9", 265.716, 62.630], ["M9", 265.716, 66.630], ["M9", 265.716, 70.630], ["M9", 265.716, 74.630], ["M9", 265.716, 78.630], ["M9", 257.316, 62.630], ["M9", 257.316, 66.630], ["M9", 257.316, 70.630], ["M9", 257.316, 74.630], ["M9", 257.316, 78.630],
  ["M9", 559.716, 62.630], ["M9", 559.716, 66.630], ["M9", 559.716, 70.630], ["M9", 559.716, 74.630], ["M9", 559.716, 78.630], ["M9", 551.316, 62.630], ["M9", 551.316, 66.630], ["M9", 551.316, 70.630], ["M9", 551.316, 74.630], ["M9", 551.316, 78.630],
  ["M9", 610.116, 12.630], ["M9", 610.116, 16.630], ["M9", 610.116, 20.630], ["M9", 610.116, 24.630], ["M9", 610.116, 28.630], ["M9", 601.716, 12.630], ["M9", 601.716, 16.630], ["M9", 601.716, 20.630], ["M9", 601.716, 24.630], ["M9", 601.716, 28.630],
  ["M9", 660.516, 62.630], ["M9", 660.516, 66.630], ["M9", 660.516, 70.630], ["M9", 660.516, 74.630], ["M9", 660.516, 78.630], ["M9", 652.116, 62.630], ["M9", 652.116, 66.630], ["M9", 652.116, 70.630], ["M9", 652.116, 74.630], ["M9", 652.116, 78.630],
  ["M9", 710.916, 12.630], ["M9", 710.916, 16.630], ["M9", 710.916, 20.630], ["M9", 710.916, 24.630], ["M9", 710.916, 28.630], ["M9", 702.516, 12.630], ["M9", 702.516, 16.630], ["M9", 702.516, 20.630], ["M9", 702.516, 24.630], ["M9", 702.516, 28.630],
  ["M9", 761.316, 62.630], ["M9", 761.316, 66.630], ["M9", 761.316, 70.630], ["M9", 761.316, 74.630], ["M9", 761.316, 78.630], ["M9", 752.916, 62.630], ["M9", 752.916, 66.630], ["M9", 752.916, 70.630], ["M9", 752.916, 74.630], ["M9", 752.916, 78.630],
]
sources.VSS = [
  ["M9", 61.316, 12.630], ["M9", 61.316, 16.630], ["M9", 61.316, 20.630], ["M9", 61.316, 24.630], ["M9", 61.316, 28.630], ["M9", 52.916, 12.630], ["M9", 52.916, 16.630], ["M9", 52.916, 20.630], ["M9", 52.916, 24.630], ["M9", 52.916, 28.630],
  ["M9", 111.716, 62.630], ["M9", 111.716, 66.630], ["M9", 111.716, 70.630], ["M9", 111.716, 74.630], ["M9", 111.716, 78.630], ["M9", 103.316, 62.630], ["M9", 103.316, 66.630], ["M9", 103.316, 70.630], ["M9", 103.316, 74.630], ["M9", 103.316, 78.630],
  ["M9", 162.116, 12.630], ["M9", 162.116, 16.630], ["M9", 162.116, 20.630], ["M9", 162.116, 24.630], ["M9", 162.116, 28.630], ["M9", 153.716, 12.630], ["M9", 153.716, 16.630], ["M9", 153.716, 20.630], ["M9", 153.716, 24.630], ["M9", 153.716, 28.630],
  ["M9", 212.516, 62.630], ["M9", 212.516, 66.630], ["M9", 212.516, 70.630], ["M9", 212.516, 74.630], ["M9", 212.516, 78.630], ["M9", 204.116, 62.630], ["M9", 204.116, 66.630], ["M9", 204.116, 70.630], ["M9", 204.116, 74.630], ["M9", 204.116, 78.630],
  ["M9", 262.916, 12.630], ["M9", 262.916, 16.630], ["M9", 262.916, 20.630], ["M9", 262.916, 24.630], ["M9", 262.916, 28.630], ["M9", 254.516, 12.630], ["M9", 254.516, 16.630], ["M9", 254.516, 20.630], ["M9", 254.516, 24.630], ["M9", 254.516, 28.630],
  ["M9", 362.316, 12.630], ["M9", 362.316, 16.630], ["M9", 362.316, 20.630], ["M9", 362.316, 24.630], ["M9", 362.316, 28.630], ["M9", 356.716, 12.630], ["M9", 356.716, 16.630], ["M9", 356.716, 20.630], ["M9", 356.716, 24.630], ["M9", 356.716, 28.630], ["M9", 351.116, 12.630], ["M9", 351.116, 16.630], ["M9", 351.116, 20.630], ["M9", 351.116, 24.630], ["M9", 351.116, 28.630],
  ["M9", 412.716, 62.630], ["M9", 412.716, 66.630], ["M9", 412.716, 70.630], ["M9", 412.716, 74.630], ["M9", 412.716, 78.630], ["M9", 407.116, 62.630], ["M9", 407.116, 66.630], ["M9", 407.116, 70.630], ["M9", 407.116, 74.630], ["M9", 407.116, 78.630], ["M9", 401.516, 62.630], ["M9", 401.516, 66.630], ["M9", 401.516, 70.630], ["M9", 401.516, 74.630], ["M9", 401.516, 78.630],
  ["M9", 463.116, 12.630], ["M9", 463.116, 16.630], ["M9", 463.116, 20.630], ["M9", 463.116, 24.630], ["M9", 463.116, 28.630], ["M9", 457.516, 12.630], ["M9", 457.516, 16.630], ["M9", 457.516, 20.630], ["M9", 457.516, 24.630], ["M9", 457.516, 28.630], ["M9", 451.916, 12.630], ["M9", 451.916, 16.630], ["M9", 451.916, 20.630], ["M9", 451.916, 24.630], ["M9", 451.916, 28.630],
  ["M9", 562.516, 12.630], ["M9", 562.516, 16.630], ["M9", 562.516, 20.630], ["M9", 562.516, 24.630], ["M9", 562.516, 28.630], ["M9", 554.116, 12.630], ["M9", 554.116, 16.630], ["M9", 554.116, 20.630], ["M9", 554.116, 24.630], ["M9", 554.116, 28.630],
  ["M9", 612.916, 62.630], ["M9", 612.916, 66.630], ["M9", 612.916, 70.630], ["M9", 612.916, 74.630], ["M9", 612.916, 78.630], ["M9", 604.516, 62.630], ["M9", 604.516, 66.630], ["M9", 604.516, 70.630], ["M9", 604.516, 74.630], ["M9", 604.516, 78.630],
  ["M9", 663.316, 12.630], ["M9", 663.316, 16.630], ["M9", 663.316, 20.630], ["M9", 663.316, 24.630], ["M9", 663.316, 28.630], ["M9", 654.916, 12.630], ["M9", 654.916, 16.630], ["M9", 654.916, 20.630], ["M9", 654.916, 24.630], ["M9", 654.916, 28.630],
  ["M9", 713.716, 62.630], ["M9", 713.716, 66.630], ["M9", 713.716, 70.630], ["M9", 713.716, 74.630], ["M9", 713.716, 78.630], ["M9", 705.316, 62.630], ["M9", 705.316, 66.630], ["M9", 705.316, 70.630], ["M9", 705.316, 74.630], ["M9", 705.316, 78.630],
  ["M9", 764.116, 12.630], ["M9", 764.116, 16.630], ["M9", 764.116, 20.630], ["M9", 764.116, 24.630], ["M9", 764.116, 28.630], ["M9", 755.716, 12.630], ["M9", 755.716, 16.630], ["M9", 755.716, 20.630], ["M9", 755.716, 24.630], ["M9", 755.716, 28.630],
]
