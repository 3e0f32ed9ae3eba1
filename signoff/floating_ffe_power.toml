# Bumps of floating_ffe on a 43.2 um grid, 16.0 um pads.
# Written by flow/top/finish.tcl from the final database.

[power]
sources.VDD = [
    ["M9", 5.200, 15.600],
    ["M9", 5.200, 21.600],
    ["M9", 5.200, 27.600],
    ["M9", 5.200, 102.000],
    ["M9", 5.200, 108.000],
    ["M9", 5.200, 114.000],
    ["M9", 48.400, 58.800],
    ["M9", 48.400, 64.800],
    ["M9", 48.400, 70.800],
    ["M9", 48.400, 145.200],
    ["M9", 48.400, 151.200],
    ["M9", 48.400, 157.200],
    ["M9", 91.600, 15.600],
    ["M9", 91.600, 21.600],
    ["M9", 91.600, 27.600],
    ["M9", 91.600, 102.000],
    ["M9", 91.600, 108.000],
    ["M9", 91.600, 114.000],
    ["M9", 134.800, 58.800],
    ["M9", 134.800, 64.800],
    ["M9", 134.800, 70.800],
    ["M9", 134.800, 145.200],
    ["M9", 134.800, 151.200],
    ["M9", 134.800, 157.200],
    ["M9", 178.000, 15.600],
    ["M9", 178.000, 21.600],
    ["M9", 178.000, 27.600],
    ["M9", 178.000, 102.000],
    ["M9", 178.000, 108.000],
    ["M9", 178.000, 114.000],
    ["M9", 221.200, 58.800],
    ["M9", 221.200, 64.800],
    ["M9", 221.200, 70.800],
    ["M9", 221.200, 145.200],
    ["M9", 221.200, 151.200],
    ["M9", 221.200, 157.200],
    ["M9", 264.400, 15.600],
    ["M9", 264.400, 21.600],
    ["M9", 264.400, 27.600],
    ["M9", 264.400, 102.000],
    ["M9", 264.400, 108.000],
    ["M9", 264.400, 114.000],
    ["M9", 307.600, 58.800],
    ["M9", 307.600, 64.800],
    ["M9", 307.600, 70.800],
    ["M9", 307.600, 145.200],
    ["M9", 307.600, 151.200],
    ["M9", 307.600, 157.200],
    ["M9", 350.800, 15.600],
    ["M9", 350.800, 21.600],
    ["M9", 350.800, 27.600],
    ["M9", 350.800, 102.000],
    ["M9", 350.800, 108.000],
    ["M9", 350.800, 114.000],
    ["M9", 394.000, 58.800],
    ["M9", 394.000, 64.800],
    ["M9", 394.000, 70.800],
    ["M9", 394.000, 145.200],
    ["M9", 394.000, 151.200],
    ["M9", 394.000, 157.200],
    ["M9", 437.200, 15.600],
    ["M9", 437.200, 21.600],
    ["M9", 437.200, 27.600],
    ["M9", 437.200, 102.000],
    ["M9", 437.200, 108.000],
    ["M9", 437.200, 114.000],
    ["M9", 480.400, 58.800],
    ["M9", 480.400, 64.800],
    ["M9", 480.400, 70.800],
    ["M9", 480.400, 145.200],
    ["M9", 480.400, 151.200],
    ["M9", 480.400, 157.200],
    ["M9", 523.600, 15.600],
    ["M9", 523.600, 21.600],
    ["M9", 523.600, 27.600],
    ["M9", 523.600, 102.000],
    ["M9", 523.600, 108.000],
    ["M9", 523.600, 114.000],
    ["M9", 566.800, 58.800],
    ["M9", 566.800, 64.800],
    ["M9", 566.800, 70.800],
    ["M9", 566.800, 145.200],
    ["M9", 566.800, 151.200],
    ["M9", 566.800, 157.200],
    ["M9", 610.000, 15.600],
    ["M9", 610.000, 21.600],
    ["M9", 610.000, 27.600],
    ["M9", 610.000, 102.000],
    ["M9", 610.000, 108.000],
    ["M9", 610.000, 114.000],
    ["M9", 653.200, 58.800],
    ["M9", 653.200, 64.800],
    ["M9", 653.200, 70.800],
    ["M9", 653.200, 145.200],
    ["M9", 653.200, 151.200],
    ["M9", 653.200, 157.200],
    ["M9", 696.400, 15.600],
    ["M9", 696.400, 21.600],
    ["M9", 696.400, 27.600],
    ["M9", 696.400, 102.000],
    ["M9", 696.400, 108.000],
    ["M9", 696.400, 114.000],
    ["M9", 739.600, 58.800],
    ["M9", 739.600, 64.800],
    ["M9", 739.600, 70.800],
    ["M9", 739.600, 145.200],
    ["M9", 739.600, 151.200],
    ["M9", 739.600, 157.200],
    ["M9", 782.800, 15.600],
    ["M9", 782.800, 21.600],
    ["M9", 782.800, 27.600],
    ["M9", 782.800, 102.000],
    ["M9", 782.800, 108.000],
    ["M9", 782.800, 114.000],
]
sources.VSS = [
    ["M9", 2.000, 58.800],
    ["M9", 2.000, 64.800],
    ["M9", 2.000, 70.800],
    ["M9", 2.000, 145.200],
    ["M9", 2.000, 151.200],
    ["M9", 2.000, 157.200],
    ["M9", 45.200, 15.600],
    ["M9", 45.200, 21.600],
    ["M9", 45.200, 27.600],
    ["M9", 45.200, 102.000],
    ["M9", 45.200, 108.000],
    ["M9", 45.200, 114.000],
    ["M9", 88.400, 58.800],
    ["M9", 88.400, 64.800],
    ["M9", 88.400, 70.800],
    ["M9", 88.400, 145.200],
    ["M9", 88.400, 151.200],
    ["M9", 88.400, 157.200],
    ["M9", 131.600, 15.600],
    ["M9", 131.600, 21.600],
    ["M9", 131.600, 27.600],
    ["M9", 131.600, 102.000],
    ["M9", 131.600, 108.000],
    ["M9", 131.600, 114.000],
    ["M9", 174.800, 58.800],
    ["M9", 174.800, 64.800],
    ["M9", 174.800, 70.800],
    ["M9", 174.800, 145.200],
    ["M9", 174.800, 151.200],
    ["M9", 174.800, 157.200],
    ["M9", 218.000, 15.600],
    ["M9", 218.000, 21.600],
    ["M9", 218.000, 27.600],
    ["M9", 218.000, 102.000],
    ["M9", 218.000, 108.000],
    ["M9", 218.000, 114.000],
    ["M9", 261.200, 58.800],
    ["M9", 261.200, 64.800],
    ["M9", 261.200, 70.800],
    ["M9", 261.200, 145.200],
    ["M9", 261.200, 151.200],
    ["M9", 261.200, 157.200],
    ["M9", 304.400, 15.600],
    ["M9", 304.400, 21.600],
    ["M9", 304.400, 27.600],
    ["M9", 304.400, 102.000],
    ["M9", 304.400, 108.000],
    ["M9", 304.400, 114.000],
    ["M9", 347.600, 58.800],
    ["M9", 347.600, 64.800],
    ["M9", 347.600, 70.800],
    ["M9", 347.600, 145.200],
    ["M9", 347.600, 151.200],
    ["M9", 347.600, 157.200],
    ["M9", 390.800, 15.600],
    ["M9", 390.800, 21.600],
    ["M9", 390.800, 27.600],
    ["M9", 390.800, 102.000],
    ["M9", 390.800, 108.000],
    ["M9", 390.800, 114.000],
    ["M9", 434.000, 58.800],
    ["M9", 434.000, 64.800],
    ["M9", 434.000, 70.800],
    ["M9", 434.000, 145.200],
    ["M9", 434.000, 151.200],
    ["M9", 434.000, 157.200],
    ["M9", 477.200, 15.600],
    ["M9", 477.200, 21.600],
    ["M9", 477.200, 27.600],
    ["M9", 477.200, 102.000],
    ["M9", 477.200, 108.000],
    ["M9", 477.200, 114.000],
    ["M9", 520.400, 58.800],
    ["M9", 520.400, 64.800],
    ["M9", 520.400, 70.800],
    ["M9", 520.400, 145.200],
    ["M9", 520.400, 151.200],
    ["M9", 520.400, 157.200],
    ["M9", 563.600, 15.600],
    ["M9", 563.600, 21.600],
    ["M9", 563.600, 27.600],
    ["M9", 563.600, 102.000],
    ["M9", 563.600, 108.000],
    ["M9", 563.600, 114.000],
    ["M9", 606.800, 58.800],
    ["M9", 606.800, 64.800],
    ["M9", 606.800, 70.800],
    ["M9", 606.800, 145.200],
    ["M9", 606.800, 151.200],
    ["M9", 606.800, 157.200],
    ["M9", 650.000, 15.600],
    ["M9", 650.000, 21.600],
    ["M9", 650.000, 27.600],
    ["M9", 650.000, 102.000],
    ["M9", 650.000, 108.000],
    ["M9", 650.000, 114.000],
    ["M9", 693.200, 58.800],
    ["M9", 693.200, 64.800],
    ["M9", 693.200, 70.800],
    ["M9", 693.200, 145.200],
    ["M9", 693.200, 151.200],
    ["M9", 693.200, 157.200],
    ["M9", 736.400, 15.600],
    ["M9", 736.400, 21.600],
    ["M9", 736.400, 27.600],
    ["M9", 736.400, 102.000],
    ["M9", 736.400, 108.000],
    ["M9", 736.400, 114.000],
    ["M9", 779.600, 58.800],
    ["M9", 779.600, 64.800],
    ["M9", 779.600, 70.800],
    ["M9", 779.600, 145.200],
    ["M9", 779.600, 151.200],
    ["M9", 779.600, 157.200],
]
