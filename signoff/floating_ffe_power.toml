# Bumps of floating_ffe on a 43.2 um grid, 16.0 um pads.
# Written by flow/top/finish.tcl from the final database.

[power]
sources.VDD = [
    ["M9", 4.700, 15.600],
    ["M9", 4.700, 21.600],
    ["M9", 4.700, 27.600],
    ["M9", 10.100, 15.600],
    ["M9", 10.100, 21.600],
    ["M9", 10.100, 27.600],
    ["M9", 4.700, 102.000],
    ["M9", 4.700, 108.000],
    ["M9", 4.700, 114.000],
    ["M9", 10.100, 102.000],
    ["M9", 10.100, 108.000],
    ["M9", 10.100, 114.000],
    ["M9", 42.500, 58.800],
    ["M9", 42.500, 64.800],
    ["M9", 42.500, 70.800],
    ["M9", 47.900, 58.800],
    ["M9", 47.900, 64.800],
    ["M9", 47.900, 70.800],
    ["M9", 53.300, 58.800],
    ["M9", 53.300, 64.800],
    ["M9", 53.300, 70.800],
    ["M9", 42.500, 145.200],
    ["M9", 42.500, 151.200],
    ["M9", 42.500, 157.200],
    ["M9", 47.900, 145.200],
    ["M9", 47.900, 151.200],
    ["M9", 47.900, 157.200],
    ["M9", 53.300, 145.200],
    ["M9", 53.300, 151.200],
    ["M9", 53.300, 157.200],
    ["M9", 85.700, 15.600],
    ["M9", 85.700, 21.600],
    ["M9", 85.700, 27.600],
    ["M9", 91.100, 15.600],
    ["M9", 91.100, 21.600],
    ["M9", 91.100, 27.600],
    ["M9", 96.500, 15.600],
    ["M9", 96.500, 21.600],
    ["M9", 96.500, 27.600],
    ["M9", 85.700, 102.000],
    ["M9", 85.700, 108.000],
    ["M9", 85.700, 114.000],
    ["M9", 91.100, 102.000],
    ["M9", 91.100, 108.000],
    ["M9", 91.100, 114.000],
    ["M9", 96.500, 102.000],
    ["M9", 96.500, 108.000],
    ["M9", 96.500, 114.000],
    ["M9", 128.900, 58.800],
    ["M9", 128.900, 64.800],
    ["M9", 128.900, 70.800],
    ["M9", 134.300, 58.800],
    ["M9", 134.300, 64.800],
    ["M9", 134.300, 70.800],
    ["M9", 139.700, 58.800],
    ["M9", 139.700, 64.800],
    ["M9", 139.700, 70.800],
    ["M9", 128.900, 145.200],
    ["M9", 128.900, 151.200],
    ["M9", 128.900, 157.200],
    ["M9", 134.300, 145.200],
    ["M9", 134.300, 151.200],
    ["M9", 134.300, 157.200],
    ["M9", 139.700, 145.200],
    ["M9", 139.700, 151.200],
    ["M9", 139.700, 157.200],
    ["M9", 172.100, 15.600],
    ["M9", 172.100, 21.600],
    ["M9", 172.100, 27.600],
    ["M9", 177.500, 15.600],
    ["M9", 177.500, 21.600],
    ["M9", 177.500, 27.600],
    ["M9", 182.900, 15.600],
    ["M9", 182.900, 21.600],
    ["M9", 182.900, 27.600],
    ["M9", 172.100, 102.000],
    ["M9", 172.100, 108.000],
    ["M9", 172.100, 114.000],
    ["M9", 177.500, 102.000],
    ["M9", 177.500, 108.000],
    ["M9", 177.500, 114.000],
    ["M9", 182.900, 102.000],
    ["M9", 182.900, 108.000],
    ["M9", 182.900, 114.000],
    ["M9", 215.300, 58.800],
    ["M9", 215.300, 64.800],
    ["M9", 215.300, 70.800],
    ["M9", 220.700, 58.800],
    ["M9", 220.700, 64.800],
    ["M9", 220.700, 70.800],
    ["M9", 226.100, 58.800],
    ["M9", 226.100, 64.800],
    ["M9", 226.100, 70.800],
    ["M9", 215.300, 145.200],
    ["M9", 215.300, 151.200],
    ["M9", 215.300, 157.200],
    ["M9", 220.700, 145.200],
    ["M9", 220.700, 151.200],
    ["M9", 220.700, 157.200],
    ["M9", 226.100, 145.200],
    ["M9", 226.100, 151.200],
    ["M9", 226.100, 157.200],
    ["M9", 258.500, 15.600],
    ["M9", 258.500, 21.600],
    ["M9", 258.500, 27.600],
    ["M9", 263.900, 15.600],
    ["M9", 263.900, 21.600],
    ["M9", 263.900, 27.600],
    ["M9", 269.300, 15.600],
    ["M9", 269.300, 21.600],
    ["M9", 269.300, 27.600],
    ["M9", 258.500, 102.000],
    ["M9", 258.500, 108.000],
    ["M9", 258.500, 114.000],
    ["M9", 263.900, 102.000],
    ["M9", 263.900, 108.000],
    ["M9", 263.900, 114.000],
    ["M9", 269.300, 102.000],
    ["M9", 269.300, 108.000],
    ["M9", 269.300, 114.000],
    ["M9", 301.700, 58.800],
    ["M9", 301.700, 64.800],
    ["M9", 301.700, 70.800],
    ["M9", 307.100, 58.800],
    ["M9", 307.100, 64.800],
    ["M9", 307.100, 70.800],
    ["M9", 312.500, 58.800],
    ["M9", 312.500, 64.800],
    ["M9", 312.500, 70.800],
    ["M9", 301.700, 145.200],
    ["M9", 301.700, 151.200],
    ["M9", 301.700, 157.200],
    ["M9", 307.100, 145.200],
    ["M9", 307.100, 151.200],
    ["M9", 307.100, 157.200],
    ["M9", 312.500, 145.200],
    ["M9", 312.500, 151.200],
    ["M9", 312.500, 157.200],
    ["M9", 344.900, 15.600],
    ["M9", 344.900, 21.600],
    ["M9", 344.900, 27.600],
    ["M9", 350.300, 15.600],
    ["M9", 350.300, 21.600],
    ["M9", 350.300, 27.600],
    ["M9", 355.700, 15.600],
    ["M9", 355.700, 21.600],
    ["M9", 355.700, 27.600],
    ["M9", 344.900, 102.000],
    ["M9", 344.900, 108.000],
    ["M9", 344.900, 114.000],
    ["M9", 350.300, 102.000],
    ["M9", 350.300, 108.000],
    ["M9", 350.300, 114.000],
    ["M9", 355.700, 102.000],
    ["M9", 355.700, 108.000],
    ["M9", 355.700, 114.000],
    ["M9", 388.100, 58.800],
    ["M9", 388.100, 64.800],
    ["M9", 388.100, 70.800],
    ["M9", 393.500, 58.800],
    ["M9", 393.500, 64.800],
    ["M9", 393.500, 70.800],
    ["M9", 398.900, 58.800],
    ["M9", 398.900, 64.800],
    ["M9", 398.900, 70.800],
    ["M9", 388.100, 145.200],
    ["M9", 388.100, 151.200],
    ["M9", 388.100, 157.200],
    ["M9", 393.500, 145.200],
    ["M9", 393.500, 151.200],
    ["M9", 393.500, 157.200],
    ["M9", 398.900, 145.200],
    ["M9", 398.900, 151.200],
    ["M9", 398.900, 157.200],
    ["M9", 431.300, 15.600],
    ["M9", 431.300, 21.600],
    ["M9", 431.300, 27.600],
    ["M9", 436.700, 15.600],
    ["M9", 436.700, 21.600],
    ["M9", 436.700, 27.600],
    ["M9", 442.100, 15.600],
    ["M9", 442.100, 21.600],
    ["M9", 442.100, 27.600],
    ["M9", 431.300, 102.000],
    ["M9", 431.300, 108.000],
    ["M9", 431.300, 114.000],
    ["M9", 436.700, 102.000],
    ["M9", 436.700, 108.000],
    ["M9", 436.700, 114.000],
    ["M9", 442.100, 102.000],
    ["M9", 442.100, 108.000],
    ["M9", 442.100, 114.000],
    ["M9", 474.500, 58.800],
    ["M9", 474.500, 64.800],
    ["M9", 474.500, 70.800],
    ["M9", 479.900, 58.800],
    ["M9", 479.900, 64.800],
    ["M9", 479.900, 70.800],
    ["M9", 485.300, 58.800],
    ["M9", 485.300, 64.800],
    ["M9", 485.300, 70.800],
    ["M9", 474.500, 145.200],
    ["M9", 474.500, 151.200],
    ["M9", 474.500, 157.200],
    ["M9", 479.900, 145.200],
    ["M9", 479.900, 151.200],
    ["M9", 479.900, 157.200],
    ["M9", 485.300, 145.200],
    ["M9", 485.300, 151.200],
    ["M9", 485.300, 157.200],
    ["M9", 517.700, 15.600],
    ["M9", 517.700, 21.600],
    ["M9", 517.700, 27.600],
    ["M9", 523.100, 15.600],
    ["M9", 523.100, 21.600],
    ["M9", 523.100, 27.600],
    ["M9", 528.500, 15.600],
    ["M9", 528.500, 21.600],
    ["M9", 528.500, 27.600],
    ["M9", 517.700, 102.000],
    ["M9", 517.700, 108.000],
    ["M9", 517.700, 114.000],
    ["M9", 523.100, 102.000],
    ["M9", 523.100, 108.000],
    ["M9", 523.100, 114.000],
    ["M9", 528.500, 102.000],
    ["M9", 528.500, 108.000],
    ["M9", 528.500, 114.000],
    ["M9", 560.900, 58.800],
    ["M9", 560.900, 64.800],
    ["M9", 560.900, 70.800],
    ["M9", 566.300, 58.800],
    ["M9", 566.300, 64.800],
    ["M9", 566.300, 70.800],
    ["M9", 571.700, 58.800],
    ["M9", 571.700, 64.800],
    ["M9", 571.700, 70.800],
    ["M9", 560.900, 145.200],
    ["M9", 560.900, 151.200],
    ["M9", 560.900, 157.200],
    ["M9", 566.300, 145.200],
    ["M9", 566.300, 151.200],
    ["M9", 566.300, 157.200],
    ["M9", 571.700, 145.200],
    ["M9", 571.700, 151.200],
    ["M9", 571.700, 157.200],
    ["M9", 604.100, 15.600],
    ["M9", 604.100, 21.600],
    ["M9", 604.100, 27.600],
    ["M9", 609.500, 15.600],
    ["M9", 609.500, 21.600],
    ["M9", 609.500, 27.600],
    ["M9", 614.900, 15.600],
    ["M9", 614.900, 21.600],
    ["M9", 614.900, 27.600],
    ["M9", 604.100, 102.000],
    ["M9", 604.100, 108.000],
    ["M9", 604.100, 114.000],
    ["M9", 609.500, 102.000],
    ["M9", 609.500, 108.000],
    ["M9", 609.500, 114.000],
    ["M9", 614.900, 102.000],
    ["M9", 614.900, 108.000],
    ["M9", 614.900, 114.000],
    ["M9", 647.300, 58.800],
    ["M9", 647.300, 64.800],
    ["M9", 647.300, 70.800],
    ["M9", 652.700, 58.800],
    ["M9", 652.700, 64.800],
    ["M9", 652.700, 70.800],
    ["M9", 658.100, 58.800],
    ["M9", 658.100, 64.800],
    ["M9", 658.100, 70.800],
    ["M9", 647.300, 145.200],
    ["M9", 647.300, 151.200],
    ["M9", 647.300, 157.200],
    ["M9", 652.700, 145.200],
    ["M9", 652.700, 151.200],
    ["M9", 652.700, 157.200],
    ["M9", 658.100, 145.200],
    ["M9", 658.100, 151.200],
    ["M9", 658.100, 157.200],
    ["M9", 690.500, 15.600],
    ["M9", 690.500, 21.600],
    ["M9", 690.500, 27.600],
    ["M9", 695.900, 15.600],
    ["M9", 695.900, 21.600],
    ["M9", 695.900, 27.600],
    ["M9", 701.300, 15.600],
    ["M9", 701.300, 21.600],
    ["M9", 701.300, 27.600],
    ["M9", 690.500, 102.000],
    ["M9", 690.500, 108.000],
    ["M9", 690.500, 114.000],
    ["M9", 695.900, 102.000],
    ["M9", 695.900, 108.000],
    ["M9", 695.900, 114.000],
    ["M9", 701.300, 102.000],
    ["M9", 701.300, 108.000],
    ["M9", 701.300, 114.000],
    ["M9", 733.700, 58.800],
    ["M9", 733.700, 64.800],
    ["M9", 733.700, 70.800],
    ["M9", 739.100, 58.800],
    ["M9", 739.100, 64.800],
    ["M9", 739.100, 70.800],
    ["M9", 744.500, 58.800],
    ["M9", 744.500, 64.800],
    ["M9", 744.500, 70.800],
    ["M9", 733.700, 145.200],
    ["M9", 733.700, 151.200],
    ["M9", 733.700, 157.200],
    ["M9", 739.100, 145.200],
    ["M9", 739.100, 151.200],
    ["M9", 739.100, 157.200],
    ["M9", 744.500, 145.200],
    ["M9", 744.500, 151.200],
    ["M9", 744.500, 157.200],
    ["M9", 776.900, 15.600],
    ["M9", 776.900, 21.600],
    ["M9", 776.900, 27.600],
    ["M9", 782.300, 15.600],
    ["M9", 782.300, 21.600],
    ["M9", 782.300, 27.600],
    ["M9", 787.700, 15.600],
    ["M9", 787.700, 21.600],
    ["M9", 787.700, 27.600],
    ["M9", 776.900, 102.000],
    ["M9", 776.900, 108.000],
    ["M9", 776.900, 114.000],
    ["M9", 782.300, 102.000],
    ["M9", 782.300, 108.000],
    ["M9", 782.300, 114.000],
    ["M9", 787.700, 102.000],
    ["M9", 787.700, 108.000],
    ["M9", 787.700, 114.000],
]
sources.VSS = [
    ["M9", 2.000, 58.800],
    ["M9", 2.000, 64.800],
    ["M9", 2.000, 70.800],
    ["M9", 7.400, 58.800],
    ["M9", 7.400, 64.800],
    ["M9", 7.400, 70.800],
    ["M9", 2.000, 145.200],
    ["M9", 2.000, 151.200],
    ["M9", 2.000, 157.200],
    ["M9", 7.400, 145.200],
    ["M9", 7.400, 151.200],
    ["M9", 7.400, 157.200],
    ["M9", 39.800, 15.600],
    ["M9", 39.800, 21.600],
    ["M9", 39.800, 27.600],
    ["M9", 45.200, 15.600],
    ["M9", 45.200, 21.600],
    ["M9", 45.200, 27.600],
    ["M9", 50.600, 15.600],
    ["M9", 50.600, 21.600],
    ["M9", 50.600, 27.600],
    ["M9", 39.800, 102.000],
    ["M9", 39.800, 108.000],
    ["M9", 39.800, 114.000],
    ["M9", 45.200, 102.000],
    ["M9", 45.200, 108.000],
    ["M9", 45.200, 114.000],
    ["M9", 50.600, 102.000],
    ["M9", 50.600, 108.000],
    ["M9", 50.600, 114.000],
    ["M9", 83.000, 58.800],
    ["M9", 83.000, 64.800],
    ["M9", 83.000, 70.800],
    ["M9", 88.400, 58.800],
    ["M9", 88.400, 64.800],
    ["M9", 88.400, 70.800],
    ["M9", 93.800, 58.800],
    ["M9", 93.800, 64.800],
    ["M9", 93.800, 70.800],
    ["M9", 83.000, 145.200],
    ["M9", 83.000, 151.200],
    ["M9", 83.000, 157.200],
    ["M9", 88.400, 145.200],
    ["M9", 88.400, 151.200],
    ["M9", 88.400, 157.200],
    ["M9", 93.800, 145.200],
    ["M9", 93.800, 151.200],
    ["M9", 93.800, 157.200],
    ["M9", 126.200, 15.600],
    ["M9", 126.200, 21.600],
    ["M9", 126.200, 27.600],
    ["M9", 131.600, 15.600],
    ["M9", 131.600, 21.600],
    ["M9", 131.600, 27.600],
    ["M9", 137.000, 15.600],
    ["M9", 137.000, 21.600],
    ["M9", 137.000, 27.600],
    ["M9", 126.200, 102.000],
    ["M9", 126.200, 108.000],
    ["M9", 126.200, 114.000],
    ["M9", 131.600, 102.000],
    ["M9", 131.600, 108.000],
    ["M9", 131.600, 114.000],
    ["M9", 137.000, 102.000],
    ["M9", 137.000, 108.000],
    ["M9", 137.000, 114.000],
    ["M9", 169.400, 58.800],
    ["M9", 169.400, 64.800],
    ["M9", 169.400, 70.800],
    ["M9", 174.800, 58.800],
    ["M9", 174.800, 64.800],
    ["M9", 174.800, 70.800],
    ["M9", 180.200, 58.800],
    ["M9", 180.200, 64.800],
    ["M9", 180.200, 70.800],
    ["M9", 169.400, 145.200],
    ["M9", 169.400, 151.200],
    ["M9", 169.400, 157.200],
    ["M9", 174.800, 145.200],
    ["M9", 174.800, 151.200],
    ["M9", 174.800, 157.200],
    ["M9", 180.200, 145.200],
    ["M9", 180.200, 151.200],
    ["M9", 180.200, 157.200],
    ["M9", 212.600, 15.600],
    ["M9", 212.600, 21.600],
    ["M9", 212.600, 27.600],
    ["M9", 218.000, 15.600],
    ["M9", 218.000, 21.600],
    ["M9", 218.000, 27.600],
    ["M9", 223.400, 15.600],
    ["M9", 223.400, 21.600],
    ["M9", 223.400, 27.600],
    ["M9", 212.600, 102.000],
    ["M9", 212.600, 108.000],
    ["M9", 212.600, 114.000],
    ["M9", 218.000, 102.000],
    ["M9", 218.000, 108.000],
    ["M9", 218.000, 114.000],
    ["M9", 223.400, 102.000],
    ["M9", 223.400, 108.000],
    ["M9", 223.400, 114.000],
    ["M9", 255.800, 58.800],
    ["M9", 255.800, 64.800],
    ["M9", 255.800, 70.800],
    ["M9", 261.200, 58.800],
    ["M9", 261.200, 64.800],
    ["M9", 261.200, 70.800],
    ["M9", 266.600, 58.800],
    ["M9", 266.600, 64.800],
    ["M9", 266.600, 70.800],
    ["M9", 255.800, 145.200],
    ["M9", 255.800, 151.200],
    ["M9", 255.800, 157.200],
    ["M9", 261.200, 145.200],
    ["M9", 261.200, 151.200],
    ["M9", 261.200, 157.200],
    ["M9", 266.600, 145.200],
    ["M9", 266.600, 151.200],
    ["M9", 266.600, 157.200],
    ["M9", 299.000, 15.600],
    ["M9", 299.000, 21.600],
    ["M9", 299.000, 27.600],
    ["M9", 304.400, 15.600],
    ["M9", 304.400, 21.600],
    ["M9", 304.400, 27.600],
    ["M9", 309.800, 15.600],
    ["M9", 309.800, 21.600],
    ["M9", 309.800, 27.600],
    ["M9", 299.000, 102.000],
    ["M9", 299.000, 108.000],
    ["M9", 299.000, 114.000],
    ["M9", 304.400, 102.000],
    ["M9", 304.400, 108.000],
    ["M9", 304.400, 114.000],
    ["M9", 309.800, 102.000],
    ["M9", 309.800, 108.000],
    ["M9", 309.800, 114.000],
    ["M9", 342.200, 58.800],
    ["M9", 342.200, 64.800],
    ["M9", 342.200, 70.800],
    ["M9", 347.600, 58.800],
    ["M9", 347.600, 64.800],
    ["M9", 347.600, 70.800],
    ["M9", 353.000, 58.800],
    ["M9", 353.000, 64.800],
    ["M9", 353.000, 70.800],
    ["M9", 342.200, 145.200],
    ["M9", 342.200, 151.200],
    ["M9", 342.200, 157.200],
    ["M9", 347.600, 145.200],
    ["M9", 347.600, 151.200],
    ["M9", 347.600, 157.200],
    ["M9", 353.000, 145.200],
    ["M9", 353.000, 151.200],
    ["M9", 353.000, 157.200],
    ["M9", 385.400, 15.600],
    ["M9", 385.400, 21.600],
    ["M9", 385.400, 27.600],
    ["M9", 390.800, 15.600],
    ["M9", 390.800, 21.600],
    ["M9", 390.800, 27.600],
    ["M9", 396.200, 15.600],
    ["M9", 396.200, 21.600],
    ["M9", 396.200, 27.600],
    ["M9", 385.400, 102.000],
    ["M9", 385.400, 108.000],
    ["M9", 385.400, 114.000],
    ["M9", 390.800, 102.000],
    ["M9", 390.800, 108.000],
    ["M9", 390.800, 114.000],
    ["M9", 396.200, 102.000],
    ["M9", 396.200, 108.000],
    ["M9", 396.200, 114.000],
    ["M9", 428.600, 58.800],
    ["M9", 428.600, 64.800],
    ["M9", 428.600, 70.800],
    ["M9", 434.000, 58.800],
    ["M9", 434.000, 64.800],
    ["M9", 434.000, 70.800],
    ["M9", 439.400, 58.800],
    ["M9", 439.400, 64.800],
    ["M9", 439.400, 70.800],
    ["M9", 428.600, 145.200],
    ["M9", 428.600, 151.200],
    ["M9", 428.600, 157.200],
    ["M9", 434.000, 145.200],
    ["M9", 434.000, 151.200],
    ["M9", 434.000, 157.200],
    ["M9", 439.400, 145.200],
    ["M9", 439.400, 151.200],
    ["M9", 439.400, 157.200],
    ["M9", 471.800, 15.600],
    ["M9", 471.800, 21.600],
    ["M9", 471.800, 27.600],
    ["M9", 477.200, 15.600],
    ["M9", 477.200, 21.600],
    ["M9", 477.200, 27.600],
    ["M9", 482.600, 15.600],
    ["M9", 482.600, 21.600],
    ["M9", 482.600, 27.600],
    ["M9", 471.800, 102.000],
    ["M9", 471.800, 108.000],
    ["M9", 471.800, 114.000],
    ["M9", 477.200, 102.000],
    ["M9", 477.200, 108.000],
    ["M9", 477.200, 114.000],
    ["M9", 482.600, 102.000],
    ["M9", 482.600, 108.000],
    ["M9", 482.600, 114.000],
    ["M9", 515.000, 58.800],
    ["M9", 515.000, 64.800],
    ["M9", 515.000, 70.800],
    ["M9", 520.400, 58.800],
    ["M9", 520.400, 64.800],
    ["M9", 520.400, 70.800],
    ["M9", 525.800, 58.800],
    ["M9", 525.800, 64.800],
    ["M9", 525.800, 70.800],
    ["M9", 515.000, 145.200],
    ["M9", 515.000, 151.200],
    ["M9", 515.000, 157.200],
    ["M9", 520.400, 145.200],
    ["M9", 520.400, 151.200],
    ["M9", 520.400, 157.200],
    ["M9", 525.800, 145.200],
    ["M9", 525.800, 151.200],
    ["M9", 525.800, 157.200],
    ["M9", 558.200, 15.600],
    ["M9", 558.200, 21.600],
    ["M9", 558.200, 27.600],
    ["M9", 563.600, 15.600],
    ["M9", 563.600, 21.600],
    ["M9", 563.600, 27.600],
    ["M9", 569.000, 15.600],
    ["M9", 569.000, 21.600],
    ["M9", 569.000, 27.600],
    ["M9", 558.200, 102.000],
    ["M9", 558.200, 108.000],
    ["M9", 558.200, 114.000],
    ["M9", 563.600, 102.000],
    ["M9", 563.600, 108.000],
    ["M9", 563.600, 114.000],
    ["M9", 569.000, 102.000],
    ["M9", 569.000, 108.000],
    ["M9", 569.000, 114.000],
    ["M9", 601.400, 58.800],
    ["M9", 601.400, 64.800],
    ["M9", 601.400, 70.800],
    ["M9", 606.800, 58.800],
    ["M9", 606.800, 64.800],
    ["M9", 606.800, 70.800],
    ["M9", 612.200, 58.800],
    ["M9", 612.200, 64.800],
    ["M9", 612.200, 70.800],
    ["M9", 601.400, 145.200],
    ["M9", 601.400, 151.200],
    ["M9", 601.400, 157.200],
    ["M9", 606.800, 145.200],
    ["M9", 606.800, 151.200],
    ["M9", 606.800, 157.200],
    ["M9", 612.200, 145.200],
    ["M9", 612.200, 151.200],
    ["M9", 612.200, 157.200],
    ["M9", 644.600, 15.600],
    ["M9", 644.600, 21.600],
    ["M9", 644.600, 27.600],
    ["M9", 650.000, 15.600],
    ["M9", 650.000, 21.600],
    ["M9", 650.000, 27.600],
    ["M9", 655.400, 15.600],
    ["M9", 655.400, 21.600],
    ["M9", 655.400, 27.600],
    ["M9", 644.600, 102.000],
    ["M9", 644.600, 108.000],
    ["M9", 644.600, 114.000],
    ["M9", 650.000, 102.000],
    ["M9", 650.000, 108.000],
    ["M9", 650.000, 114.000],
    ["M9", 655.400, 102.000],
    ["M9", 655.400, 108.000],
    ["M9", 655.400, 114.000],
    ["M9", 687.800, 58.800],
    ["M9", 687.800, 64.800],
    ["M9", 687.800, 70.800],
    ["M9", 693.200, 58.800],
    ["M9", 693.200, 64.800],
    ["M9", 693.200, 70.800],
    ["M9", 698.600, 58.800],
    ["M9", 698.600, 64.800],
    ["M9", 698.600, 70.800],
    ["M9", 687.800, 145.200],
    ["M9", 687.800, 151.200],
    ["M9", 687.800, 157.200],
    ["M9", 693.200, 145.200],
    ["M9", 693.200, 151.200],
    ["M9", 693.200, 157.200],
    ["M9", 698.600, 145.200],
    ["M9", 698.600, 151.200],
    ["M9", 698.600, 157.200],
    ["M9", 731.000, 15.600],
    ["M9", 731.000, 21.600],
    ["M9", 731.000, 27.600],
    ["M9", 736.400, 15.600],
    ["M9", 736.400, 21.600],
    ["M9", 736.400, 27.600],
    ["M9", 741.800, 15.600],
    ["M9", 741.800, 21.600],
    ["M9", 741.800, 27.600],
    ["M9", 731.000, 102.000],
    ["M9", 731.000, 108.000],
    ["M9", 731.000, 114.000],
    ["M9", 736.400, 102.000],
    ["M9", 736.400, 108.000],
    ["M9", 736.400, 114.000],
    ["M9", 741.800, 102.000],
    ["M9", 741.800, 108.000],
    ["M9", 741.800, 114.000],
    ["M9", 774.200, 58.800],
    ["M9", 774.200, 64.800],
    ["M9", 774.200, 70.800],
    ["M9", 779.600, 58.800],
    ["M9", 779.600, 64.800],
    ["M9", 779.600, 70.800],
    ["M9", 785.000, 58.800],
    ["M9", 785.000, 64.800],
    ["M9", 785.000, 70.800],
    ["M9", 774.200, 145.200],
    ["M9", 774.200, 151.200],
    ["M9", 774.200, 157.200],
    ["M9", 779.600, 145.200],
    ["M9", 779.600, 151.200],
    ["M9", 779.600, 157.200],
    ["M9", 785.000, 145.200],
    ["M9", 785.000, 151.200],
    ["M9", 785.000, 157.200],
]
