# Bump feed points of hzm_top, written by flow/scripts/top_pdn.tcl
[power]
sources.VDD = [
  ["M9", 314.980, 12.630], ["M9", 314.980, 16.630], ["M9", 314.980, 20.630], ["M9", 314.980, 24.630], ["M9", 314.980, 28.630], ["M9", 309.380, 12.630], ["M9", 309.380, 16.630], ["M9", 309.380, 20.630], ["M9", 309.380, 24.630], ["M9", 309.380, 28.630], ["M9", 303.780, 12.630], ["M9", 303.780, 16.630], ["M9", 303.780, 20.630], ["M9", 303.780, 24.630], ["M9", 303.780, 28.630],
  ["M9", 314.980, 62.630], ["M9", 314.980, 66.630], ["M9", 314.980, 70.630], ["M9", 314.980, 74.630], ["M9", 314.980, 78.630], ["M9", 309.380, 62.630], ["M9", 309.380, 66.630], ["M9", 309.380, 70.630], ["M9", 309.380, 74.630], ["M9", 309.380, 78.630], ["M9", 303.780, 62.630], ["M9", 303.780, 66.630], ["M9", 303.780, 70.630], ["M9", 303.780, 74.630], ["M9", 303.780, 78.630],
  ["M9", 365.380, 62.630], ["M9", 365.380, 66.630], ["M9", 365.380, 70.630], ["M9", 365.380, 74.630], ["M9", 365.380, 78.630], ["M9", 359.780, 62.630], ["M9", 359.780, 66.630], ["M9", 359.780, 70.630], ["M9", 359.780, 74.630], ["M9", 359.780, 78.630], ["M9", 354.180, 62.630], ["M9", 354.180, 66.630], ["M9", 354.180, 70.630], ["M9", 354.180, 74.630], ["M9", 354.180, 78.630],
  ["M9", 415.780, 12.630], ["M9", 415.780, 16.630], ["M9", 415.780, 20.630], ["M9", 415.780, 24.630], ["M9", 415.780, 28.630], ["M9", 410.180, 12.630], ["M9", 410.180, 16.630], ["M9", 410.180, 20.630], ["M9", 410.180, 24.630], ["M9", 410.180, 28.630], ["M9", 404.580, 12.630], ["M9", 404.580, 16.630], ["M9", 404.580, 20.630], ["M9", 404.580, 24.630], ["M9", 404.580, 28.630],
  ["M9", 466.180, 62.630], ["M9", 466.180, 66.630], ["M9", 466.180, 70.630], ["M9", 466.180, 74.630], ["M9", 466.180, 78.630], ["M9", 460.580, 62.630], ["M9", 460.580, 66.630], ["M9", 460.580, 70.630], ["M9", 460.580, 74.630], ["M9", 460.580, 78.630], ["M9", 454.980, 62.630], ["M9", 454.980, 66.630], ["M9", 454.980, 70.630], ["M9", 454.980, 74.630], ["M9", 454.980, 78.630],
  ["M9", 510.980, 12.630], ["M9", 510.980, 16.630], ["M9", 510.980, 20.630], ["M9", 510.980, 24.630], ["M9", 510.980, 28.630], ["M9", 505.380, 12.630], ["M9", 505.380, 16.630], ["M9", 505.380, 20.630], ["M9", 505.380, 24.630], ["M9", 505.380, 28.630],
  ["M9", 510.980, 62.630], ["M9", 510.980, 66.630], ["M9", 510.980, 70.630], ["M9", 510.980, 74.630], ["M9", 510.980, 78.630], ["M9", 505.380, 62.630], ["M9", 505.380, 66.630], ["M9", 505.380, 70.630], ["M9", 505.380, 74.630], ["M9", 505.380, 78.630],
]
sources.VDD_HZ = [
  ["M9", 64.380, 62.630], ["M9", 64.380, 66.630], ["M9", 64.380, 70.630], ["M9", 64.380, 74.630], ["M9", 64.380, 78.630], ["M9", 55.980, 62.630], ["M9", 55.980, 66.630], ["M9", 55.980, 70.630], ["M9", 55.980, 74.630], ["M9", 55.980, 78.630],
  ["M9", 114.780, 12.630], ["M9", 114.780, 16.630], ["M9", 114.780, 20.630], ["M9", 114.780, 24.630], ["M9", 114.780, 28.630], ["M9", 106.380, 12.630], ["M9", 106.380, 16.630], ["M9", 106.380, 20.630], ["M9", 106.380, 24.630], ["M9", 106.380, 28.630],
  ["M9", 165.180, 62.630], ["M9", 165.180, 66.630], ["M9", 165.180, 70.630], ["M9", 165.180, 74.630], ["M9", 165.180, 78.630], ["M9", 156.780, 62.630], ["M9", 156.780, 66.630], ["M9", 156.780, 70.630], ["M9", 156.780, 74.630], ["M9", 156.780, 78.630],
  ["M9", 215.580, 12.630], ["M9", 215.580, 16.630], ["M9", 215.580, 20.630], ["M9", 215.580, 24.630], ["M9", 215.580, 28.630], ["M9", 207.180, 12.630], ["M9", 207.180, 16.630], ["M9", 207.180, 20.630], ["M9", 207.180, 24.630], ["M9", 207.180, 28.630],
  ["M9", 265.980, 62.630], ["M9", 265.980, 66.630], ["M9", 265.980, 70.630], ["M9", 265.980, 74.630], ["M9", 265.980, 78.630], ["M9", 257.580, 62.630], ["M9", 257.580, 66.630], ["M9", 257.580, 70.630], ["M9", 257.580, 74.630], ["M9", 257.580, 78.630],
  ["M9", 559.980, 62.630], ["M9", 559.980, 66.630], ["M9", 559.980, 70.630], ["M9", 559.980, 74.630], ["M9", 559.980, 78.630], ["M9", 551.580, 62.630], ["M9", 551.580, 66.630], ["M9", 551.580, 70.630], ["M9", 551.580, 74.630], ["M9", 551.580, 78.630],
  ["M9", 610.380, 12.630], ["M9", 610.380, 16.630], ["M9", 610.380, 20.630], ["M9", 610.380, 24.630], ["M9", 610.380, 28.630], ["M9", 601.980, 12.630], ["M9", 601.980, 16.630], ["M9", 601.980, 20.630], ["M9", 601.980, 24.630], ["M9", 601.980, 28.630],
  ["M9", 660.780, 62.630], ["M9", 660.780, 66.630], ["M9", 660.780, 70.630], ["M9", 660.780, 74.630], ["M9", 660.780, 78.630], ["M9", 652.380, 62.630], ["M9", 652.380, 66.630], ["M9", 652.380, 70.630], ["M9", 652.380, 74.630], ["M9", 652.380, 78.630],
  ["M9", 711.180, 12.630], ["M9", 711.180, 16.630], ["M9", 711.180, 20.630], ["M9", 711.180, 24.630], ["M9", 711.180, 28.630], ["M9", 702.780, 12.630], ["M9", 702.780, 16.630], ["M9", 702.780, 20.630], ["M9", 702.780, 24.630], ["M9", 702.780, 28.630],
  ["M9", 761.580, 62.630], ["M9", 761.580, 66.630], ["M9", 761.580, 70.630], ["M9", 761.580, 74.630], ["M9", 761.580, 78.630], ["M9", 753.180, 62.630], ["M9", 753.180, 66.630], ["M9", 753.180, 70.630], ["M9", 753.180, 74.630], ["M9", 753.180, 78.630],
]
sources.VSS = [
  ["M9", 61.580, 12.630], ["M9", 61.580, 16.630], ["M9", 61.580, 20.630], ["M9", 61.580, 24.630], ["M9", 61.580, 28.630], ["M9", 53.180, 12.630], ["M9", 53.180, 16.630], ["M9", 53.180, 20.630], ["M9", 53.180, 24.630], ["M9", 53.180, 28.630],
  ["M9", 111.980, 62.630], ["M9", 111.980, 66.630], ["M9", 111.980, 70.630], ["M9", 111.980, 74.630], ["M9", 111.980, 78.630], ["M9", 103.580, 62.630], ["M9", 103.580, 66.630], ["M9", 103.580, 70.630], ["M9", 103.580, 74.630], ["M9", 103.580, 78.630],
  ["M9", 162.380, 12.630], ["M9", 162.380, 16.630], ["M9", 162.380, 20.630], ["M9", 162.380, 24.630], ["M9", 162.380, 28.630], ["M9", 153.980, 12.630], ["M9", 153.980, 16.630], ["M9", 153.980, 20.630], ["M9", 153.980, 24.630], ["M9", 153.980, 28.630],
  ["M9", 212.780, 62.630], ["M9", 212.780, 66.630], ["M9", 212.780, 70.630], ["M9", 212.780, 74.630], ["M9", 212.780, 78.630], ["M9", 204.380, 62.630], ["M9", 204.380, 66.630], ["M9", 204.380, 70.630], ["M9", 204.380, 74.630], ["M9", 204.380, 78.630],
  ["M9", 263.180, 12.630], ["M9", 263.180, 16.630], ["M9", 263.180, 20.630], ["M9", 263.180, 24.630], ["M9", 263.180, 28.630], ["M9", 254.780, 12.630], ["M9", 254.780, 16.630], ["M9", 254.780, 20.630], ["M9", 254.780, 24.630], ["M9", 254.780, 28.630],
  ["M9", 362.580, 12.630], ["M9", 362.580, 16.630], ["M9", 362.580, 20.630], ["M9", 362.580, 24.630], ["M9", 362.580, 28.630], ["M9", 356.980, 12.630], ["M9", 356.980, 16.630], ["M9", 356.980, 20.630], ["M9", 356.980, 24.630], ["M9", 356.980, 28.630], ["M9", 351.380, 12.630], ["M9", 351.380, 16.630], ["M9", 351.380, 20.630], ["M9", 351.380, 24.630], ["M9", 351.380, 28.630],
  ["M9", 412.980, 62.630], ["M9", 412.980, 66.630], ["M9", 412.980, 70.630], ["M9", 412.980, 74.630], ["M9", 412.980, 78.630], ["M9", 407.380, 62.630], ["M9", 407.380, 66.630], ["M9", 407.380, 70.630], ["M9", 407.380, 74.630], ["M9", 407.380, 78.630], ["M9", 401.780, 62.630], ["M9", 401.780, 66.630], ["M9", 401.780, 70.630], ["M9", 401.780, 74.630], ["M9", 401.780, 78.630],
  ["M9", 463.380, 12.630], ["M9", 463.380, 16.630], ["M9", 463.380, 20.630], ["M9", 463.380, 24.630], ["M9", 463.380, 28.630], ["M9", 457.780, 12.630], ["M9", 457.780, 16.630], ["M9", 457.780, 20.630], ["M9", 457.780, 24.630], ["M9", 457.780, 28.630], ["M9", 452.180, 12.630], ["M9", 452.180, 16.630], ["M9", 452.180, 20.630], ["M9", 452.180, 24.630], ["M9", 452.180, 28.630],
  ["M9", 562.780, 12.630], ["M9", 562.780, 16.630], ["M9", 562.780, 20.630], ["M9", 562.780, 24.630], ["M9", 562.780, 28.630], ["M9", 554.380, 12.630], ["M9", 554.380, 16.630], ["M9", 554.380, 20.630], ["M9", 554.380, 24.630], ["M9", 554.380, 28.630],
  ["M9", 613.180, 62.630], ["M9", 613.180, 66.630], ["M9", 613.180, 70.630], ["M9", 613.180, 74.630], ["M9", 613.180, 78.630], ["M9", 604.780, 62.630], ["M9", 604.780, 66.630], ["M9", 604.780, 70.630], ["M9", 604.780, 74.630], ["M9", 604.780, 78.630],
  ["M9", 663.580, 12.630], ["M9", 663.580, 16.630], ["M9", 663.580, 20.630], ["M9", 663.580, 24.630], ["M9", 663.580, 28.630], ["M9", 655.180, 12.630], ["M9", 655.180, 16.630], ["M9", 655.180, 20.630], ["M9", 655.180, 24.630], ["M9", 655.180, 28.630],
  ["M9", 713.980, 62.630], ["M9", 713.980, 66.630], ["M9", 713.980, 70.630], ["M9", 713.980, 74.630], ["M9", 713.980, 78.630], ["M9", 705.580, 62.630], ["M9", 705.580, 66.630], ["M9", 705.580, 70.630], ["M9", 705.580, 74.630], ["M9", 705.580, 78.630],
  ["M9", 764.380, 12.630], ["M9", 764.380, 16.630], ["M9", 764.380, 20.630], ["M9", 764.380, 24.630], ["M9", 764.380, 28.630], ["M9", 755.980, 12.630], ["M9", 755.980, 16.630], ["M9", 755.980, 20.630], ["M9", 755.980, 24.630], ["M9", 755.980, 28.630],
]
