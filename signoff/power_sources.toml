# Bump feed points on M9, written by flow/power_sources.tcl

[power]
sources.VDD = [
    ["M9", 32.200, 25.000],
    ["M9", 26.800, 25.000],
    ["M9", 21.400, 25.000],
    ["M9", 32.200, 125.000],
    ["M9", 26.800, 125.000],
    ["M9", 21.400, 125.000],
    ["M9", 80.800, 75.000],
    ["M9", 75.400, 75.000],
    ["M9", 70.000, 75.000],
    ["M9", 129.400, 25.000],
    ["M9", 124.000, 25.000],
    ["M9", 118.600, 25.000],
    ["M9", 129.400, 125.000],
    ["M9", 124.000, 125.000],
    ["M9", 118.600, 125.000],
    ["M9", 183.400, 75.000],
    ["M9", 178.000, 75.000],
    ["M9", 172.600, 75.000],
    ["M9", 167.200, 75.000],
    ["M9", 232.000, 25.000],
    ["M9", 226.600, 25.000],
    ["M9", 221.200, 25.000],
    ["M9", 232.000, 125.000],
    ["M9", 226.600, 125.000],
    ["M9", 221.200, 125.000],
    ["M9", 280.600, 75.000],
    ["M9", 275.200, 75.000],
    ["M9", 269.800, 75.000],
]
sources.VSS = [
    ["M9", 29.500, 75.000],
    ["M9", 24.100, 75.000],
    ["M9", 18.700, 75.000],
    ["M9", 83.500, 25.000],
    ["M9", 78.100, 25.000],
    ["M9", 72.700, 25.000],
    ["M9", 67.300, 25.000],
    ["M9", 83.500, 125.000],
    ["M9", 78.100, 125.000],
    ["M9", 72.700, 125.000],
    ["M9", 67.300, 125.000],
    ["M9", 132.100, 75.000],
    ["M9", 126.700, 75.000],
    ["M9", 121.300, 75.000],
    ["M9", 180.700, 25.000],
    ["M9", 175.300, 25.000],
    ["M9", 169.900, 25.000],
    ["M9", 180.700, 125.000],
    ["M9", 175.300, 125.000],
    ["M9", 169.900, 125.000],
    ["M9", 229.300, 75.000],
    ["M9", 223.900, 75.000],
    ["M9", 218.500, 75.000],
    ["M9", 283.300, 25.000],
    ["M9", 277.900, 25.000],
    ["M9", 272.500, 25.000],
    ["M9", 267.100, 25.000],
    ["M9", 283.300, 125.000],
    ["M9", 277.900, 125.000],
    ["M9", 272.500, 125.000],
    ["M9", 267.100, 125.000],
]
