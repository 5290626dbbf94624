# Bump feed points on M9, written by flow/power_sources.tcl

[power]
sources.VDD = [
    ["M9", 21.400, 20.200],
    ["M9", 16.000, 20.200],
    ["M9", 10.600, 20.200],
    ["M9", 5.200, 20.200],
    ["M9", 21.400, 120.200],
    ["M9", 16.000, 120.200],
    ["M9", 10.600, 120.200],
    ["M9", 5.200, 120.200],
    ["M9", 70.000, 70.200],
    ["M9", 64.600, 70.200],
    ["M9", 59.200, 70.200],
    ["M9", 118.600, 20.200],
    ["M9", 113.200, 20.200],
    ["M9", 107.800, 20.200],
    ["M9", 118.600, 120.200],
    ["M9", 113.200, 120.200],
    ["M9", 107.800, 120.200],
    ["M9", 167.200, 70.200],
    ["M9", 161.800, 70.200],
    ["M9", 156.400, 70.200],
    ["M9", 221.200, 20.200],
    ["M9", 215.800, 20.200],
    ["M9", 210.400, 20.200],
    ["M9", 205.000, 20.200],
    ["M9", 221.200, 120.200],
    ["M9", 215.800, 120.200],
    ["M9", 210.400, 120.200],
    ["M9", 205.000, 120.200],
    ["M9", 269.800, 70.200],
    ["M9", 264.400, 70.200],
    ["M9", 259.000, 70.200],
]
sources.VSS = [
    ["M9", 18.700, 70.200],
    ["M9", 13.300, 70.200],
    ["M9", 7.900, 70.200],
    ["M9", 67.300, 20.200],
    ["M9", 61.900, 20.200],
    ["M9", 56.500, 20.200],
    ["M9", 67.300, 120.200],
    ["M9", 61.900, 120.200],
    ["M9", 56.500, 120.200],
    ["M9", 121.300, 70.200],
    ["M9", 115.900, 70.200],
    ["M9", 110.500, 70.200],
    ["M9", 105.100, 70.200],
    ["M9", 169.900, 20.200],
    ["M9", 164.500, 20.200],
    ["M9", 159.100, 20.200],
    ["M9", 169.900, 120.200],
    ["M9", 164.500, 120.200],
    ["M9", 159.100, 120.200],
    ["M9", 218.500, 70.200],
    ["M9", 213.100, 70.200],
    ["M9", 207.700, 70.200],
    ["M9", 267.100, 20.200],
    ["M9", 261.700, 20.200],
    ["M9", 256.300, 20.200],
    ["M9", 267.100, 120.200],
    ["M9", 261.700, 120.200],
    ["M9", 256.300, 120.200],
]
