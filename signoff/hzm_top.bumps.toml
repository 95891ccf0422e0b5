# Bump feed points of hzm_top, written by flow/scripts/top_pdn.tcl
[power]
sources.VDD = [
  ["M9", 314.188, 12.630], ["M9", 314.188, 16.630], ["M9", 314.188, 20.630], ["M9", 314.188, 24.630], ["M9", 314.188, 28.630], ["M9", 308.588, 12.630], ["M9", 308.588, 16.630], ["M9", 308.588, 20.630], ["M9", 308.588, 24.630], ["M9", 308.588, 28.630], ["M9", 302.988, 12.630], ["M9", 302.988, 16.630], ["M9", 302.988, 20.630], ["M9", 302.988, 24.630], ["M9", 302.988, 28.630],
  ["M9", 314.188, 62.630], ["M9", 314.188, 66.630], ["M9", 314.188, 70.630], ["M9", 314.188, 74.630], ["M9", 314.188, 78.630], ["M9", 308.588, 62.630], ["M9", 308.588, 66.630], ["M9", 308.588, 70.630], ["M9", 308.588, 74.630], ["M9", 308.588, 78.630], ["M9", 302.988, 62.630], ["M9", 302.988, 66.630], ["M9", 302.988, 70.630], ["M9", 302.988, 74.630], ["M9", 302.988, 78.630],
  ["M9", 364.588, 62.630], ["M9", 364.588, 66.630], ["M9", 364.588, 70.630], ["M9", 364.588, 74.630], ["M9", 364.588, 78.630], ["M9", 358.988, 62.630], ["M9", 358.988, 66.630], ["M9", 358.988, 70.630], ["M9", 358.988, 74.630], ["M9", 358.988, 78.630], ["M9", 353.388, 62.630], ["M9", 353.388, 66.630], ["M9", 353.388, 70.630], ["M9", 353.388, 74.630], ["M9", 353.388, 78.630],
  ["M9", 414.988, 12.630], ["M9", 414.988, 16.630], ["M9", 414.988, 20.630], ["M9", 414.988, 24.630], ["M9", 414.988, 28.630], ["M9", 409.388, 12.630], ["M9", 409.388, 16.630], ["M9", 409.388, 20.630], ["M9", 409.388, 24.630], ["M9", 409.388, 28.630], ["M9", 403.788, 12.630], ["M9", 403.788, 16.630], ["M9", 403.788, 20.630], ["M9", 403.788, 24.630], ["M9", 403.788, 28.630],
  ["M9", 465.388, 62.630], ["M9", 465.388, 66.630], ["M9", 465.388, 70.630], ["M9", 465.388, 74.630], ["M9", 465.388, 78.630], ["M9", 459.788, 62.630], ["M9", 459.788, 66.630], ["M9", 459.788, 70.630], ["M9", 459.788, 74.630], ["M9", 459.788, 78.630], ["M9", 454.188, 62.630], ["M9", 454.188, 66.630], ["M9", 454.188, 70.630], ["M9", 454.188, 74.630], ["M9", 454.188, 78.630],
  ["M9", 510.188, 12.630], ["M9", 510.188, 16.630], ["M9", 510.188, 20.630], ["M9", 510.188, 24.630], ["M9", 510.188, 28.630], ["M9", 504.588, 12.630], ["M9", 504.588, 16.630], ["M9", 504.588, 20.630], ["M9", 504.588, 24.630], ["M9", 504.588, 28.630],
  ["M9", 510.188, 62.630], ["M9", 510.188, 66.630], ["M9", 510.188, 70.630], ["M9", 510.188, 74.630], ["M9", 510.188, 78.630], ["M9", 504.588, 62.630], ["M9", 504.588, 66.630], ["M9", 504.588, 70.630], ["M9", 504.588, 74.630], ["M9", 504.588, 78.630],
]
sources.VDD_HZ = [
  ["M9", 63.588, 62.630], ["M9", 63.588, 66.630], ["M9", 63.588, 70.630], ["M9", 63.588, 74.630], ["M9", 63.588, 78.630], ["M9", 55.188, 62.630], ["M9", 55.188, 66.630], ["M9", 55.188, 70.630], ["M9", 55.188, 74.630], ["M9", 55.188, 78.630],
  ["M9", 113.988, 12.630], ["M9", 113.988, 16.630], ["M9", 113.988, 20.630], ["M9", 113.988, 24.630], ["M9", 113.988, 28.630], ["M9", 105.588, 12.630], ["M9", 105.588, 16.630], ["M9", 105.588, 20.630], ["M9", 105.588, 24.630], ["M9", 105.588, 28.630],
  ["M9", 164.388, 62.630], ["M9", 164.388, 66.630], ["M9", 164.388, 70.630], ["M9", 164.388, 74.630], ["M9", 164.388, 78.630], ["M9", 155.988, 62.630], ["M9", 155.988, 66.630], ["M9", 155.988, 70.630], ["M9", 155.988, 74.630], ["M9", 155.988, 78.630],
  ["M9", 214.788, 12.630], ["M9", 214.788, 16.630], ["M9", 214.788, 20.630], ["M9", 214.788, 24.630], ["M9", 214.788, 28.630], ["M9", 206.388, 12.630], ["M9", 206.388, 16.630], ["M9", 206.388, 20.630], ["M9", 206.388, 24.630], ["M9", 206.388, 28.630],
  ["M9", 265.188, 62.630], ["M9", 265.188, 66.630], ["M9", 265.188, 70.630], ["M9", 265.188, 74.630], ["M9", 265.188, 78.630], ["M9", 256.788, 62.630], ["M9", 256.788, 66.630], ["M9", 256.788, 70.630], ["M9", 256.788, 74.630], ["M9", 256.788, 78.630],
  ["M9", 559.188, 62.630], ["M9", 559.188, 66.630], ["M9", 559.188, 70.630], ["M9", 559.188, 74.630], ["M9", 559.188, 78.630], ["M9", 550.788, 62.630], ["M9", 550.788, 66.630], ["M9", 550.788, 70.630], ["M9", 550.788, 74.630], ["M9", 550.788, 78.630],
  ["M9", 609.588, 12.630], ["M9", 609.588, 16.630], ["M9", 609.588, 20.630], ["M9", 609.588, 24.630], ["M9", 609.588, 28.630], ["M9", 601.188, 12.630], ["M9", 601.188, 16.630], ["M9", 601.188, 20.630], ["M9", 601.188, 24.630], ["M9", 601.188, 28.630],
  ["M9", 659.988, 62.630], ["M9", 659.988, 66.630], ["M9", 659.988, 70.630], ["M9", 659.988, 74.630], ["M9", 659.988, 78.630], ["M9", 651.588, 62.630], ["M9", 651.588, 66.630], ["M9", 651.588, 70.630], ["M9", 651.588, 74.630], ["M9", 651.588, 78.630],
  ["M9", 710.388, 12.630], ["M9", 710.388, 16.630], ["M9", 710.388, 20.630], ["M9", 710.388, 24.630], ["M9", 710.388, 28.630], ["M9", 701.988, 12.630], ["M9", 701.988, 16.630], ["M9", 701.988, 20.630], ["M9", 701.988, 24.630], ["M9", 701.988, 28.630],
  ["M9", 760.788, 62.630], ["M9", 760.788, 66.630], ["M9", 760.788, 70.630], ["M9", 760.788, 74.630], ["M9", 760.788, 78.630], ["M9", 752.388, 62.630], ["M9", 752.388, 66.630], ["M9", 752.388, 70.630], ["M9", 752.388, 74.630], ["M9", 752.388, 78.630],
]
sources.VSS = [
  ["M9", 60.788, 12.630], ["M9", 60.788, 16.630], ["M9", 60.788, 20.630], ["M9", 60.788, 24.630], ["M9", 60.788, 28.630], ["M9", 52.388, 12.630], ["M9", 52.388, 16.630], ["M9", 52.388, 20.630], ["M9", 52.388, 24.630], ["M9", 52.388, 28.630],
  ["M9", 111.188, 62.630], ["M9", 111.188, 66.630], ["M9", 111.188, 70.630], ["M9", 111.188, 74.630], ["M9", 111.188, 78.630], ["M9", 102.788, 62.630], ["M9", 102.788, 66.630], ["M9", 102.788, 70.630], ["M9", 102.788, 74.630], ["M9", 102.788, 78.630],
  ["M9", 161.588, 12.630], ["M9", 161.588, 16.630], ["M9", 161.588, 20.630], ["M9", 161.588, 24.630], ["M9", 161.588, 28.630], ["M9", 153.188, 12.630], ["M9", 153.188, 16.630], ["M9", 153.188, 20.630], ["M9", 153.188, 24.630], ["M9", 153.188, 28.630],
  ["M9", 211.988, 62.630], ["M9", 211.988, 66.630], ["M9", 211.988, 70.630], ["M9", 211.988, 74.630], ["M9", 211.988, 78.630], ["M9", 203.588, 62.630], ["M9", 203.588, 66.630], ["M9", 203.588, 70.630], ["M9", 203.588, 74.630], ["M9", 203.588, 78.630],
  ["M9", 262.388, 12.630], ["M9", 262.388, 16.630], ["M9", 262.388, 20.630], ["M9", 262.388, 24.630], ["M9", 262.388, 28.630], ["M9", 253.988, 12.630], ["M9", 253.988, 16.630], ["M9", 253.988, 20.630], ["M9", 253.988, 24.630], ["M9", 253.988, 28.630],
  ["M9", 361.788, 12.630], ["M9", 361.788, 16.630], ["M9", 361.788, 20.630], ["M9", 361.788, 24.630], ["M9", 361.788, 28.630], ["M9", 356.188, 12.630], ["M9", 356.188, 16.630], ["M9", 356.188, 20.630], ["M9", 356.188, 24.630], ["M9", 356.188, 28.630], ["M9", 350.588, 12.630], ["M9", 350.588, 16.630], ["M9", 350.588, 20.630], ["M9", 350.588, 24.630], ["M9", 350.588, 28.630],
  ["M9", 412.188, 62.630], ["M9", 412.188, 66.630], ["M9", 412.188, 70.630], ["M9", 412.188, 74.630], ["M9", 412.188, 78.630], ["M9", 406.588, 62.630], ["M9", 406.588, 66.630], ["M9", 406.588, 70.630], ["M9", 406.588, 74.630], ["M9", 406.588, 78.630], ["M9", 400.988, 62.630], ["M9", 400.988, 66.630], ["M9", 400.988, 70.630], ["M9", 400.988, 74.630], ["M9", 400.988, 78.630],
  ["M9", 462.588, 12.630], ["M9", 462.588, 16.630], ["M9", 462.588, 20.630], ["M9", 462.588, 24.630], ["M9", 462.588, 28.630], ["M9", 456.988, 12.630], ["M9", 456.988, 16.630], ["M9", 456.988, 20.630], ["M9", 456.988, 24.630], ["M9", 456.988, 28.630], ["M9", 451.388, 12.630], ["M9", 451.388, 16.630], ["M9", 451.388, 20.630], ["M9", 451.388, 24.630], ["M9", 451.388, 28.630],
  ["M9", 561.988, 12.630], ["M9", 561.988, 16.630], ["M9", 561.988, 20.630], ["M9", 561.988, 24.630], ["M9", 561.988, 28.630], ["M9", 553.588, 12.630], ["M9", 553.588, 16.630], ["M9", 553.588, 20.630], ["M9", 553.588, 24.630], ["M9", 553.588, 28.630],
  ["M9", 612.388, 62.630], ["M9", 612.388, 66.630], ["M9", 612.388, 70.630], ["M9", 612.388, 74.630], ["M9", 612.388, 78.630], ["M9", 603.988, 62.630], ["M9", 603.988, 66.630], ["M9", 603.988, 70.630], ["M9", 603.988, 74.630], ["M9", 603.988, 78.630],
  ["M9", 662.788, 12.630], ["M9", 662.788, 16.630], ["M9", 662.788, 20.630], ["M9", 662.788, 24.630], ["M9", 662.788, 28.630], ["M9", 654.388, 12.630], ["M9", 654.388, 16.630], ["M9", 654.388, 20.630], ["M9", 654.388, 24.630], ["M9", 654.388, 28.630],
  ["M9", 713.188, 62.630], ["M9", 713.188, 66.630], ["M9", 713.188, 70.630], ["M9", 713.188, 74.630], ["M9", 713.188, 78.630], ["M9", 704.788, 62.630], ["M9", 704.788, 66.630], ["M9", 704.788, 70.630], ["M9", 704.788, 74.630], ["M9", 704.788, 78.630],
  ["M9", 763.588, 12.630], ["M9", 763.588, 16.630], ["M9", 763.588, 20.630], ["M9", 763.588, 24.630], ["M9", 763.588, 28.630], ["M9", 755.188, 12.630], ["M9", 755.188, 16.630], ["M9", 755.188, 20.630], ["M9", 755.188, 24.630], ["M9", 755.188, 28.630],
]
