# ==============================================================================
# dtu.sources.toml    Supply feed points, generated
# ==============================================================================

# Written by scripts/ir_sources.py from the power grid stage (2_pdn.def). Do not edit.

[power]
sources.VDD = [
    ["TopMetal2", 22.160, 79.380],
    ["TopMetal2", 2690.320, 79.380],
    ["TopMetal2", 22.160, 154.980],
    ["TopMetal2", 2690.320, 154.980],
    ["TopMetal2", 22.160, 230.580],
    ["TopMetal2", 2690.320, 230.580],
    ["TopMetal2", 22.160, 306.180],
    ["TopMetal2", 2690.320, 306.180],
    ["TopMetal2", 22.160, 381.780],
    ["TopMetal2", 2690.320, 381.780],
    ["TopMetal2", 22.160, 457.380],
    ["TopMetal2", 2690.320, 457.380],
    ["TopMetal2", 22.160, 532.980],
    ["TopMetal2", 2690.320, 532.980],
    ["TopMetal2", 22.160, 608.580],
    ["TopMetal2", 2690.320, 608.580],
    ["TopMetal2", 22.160, 684.180],
    ["TopMetal2", 2690.320, 684.180],
    ["TopMetal2", 22.160, 759.780],
    ["TopMetal2", 2690.320, 759.780],
    ["TopMetal2", 22.160, 835.380],
    ["TopMetal2", 2690.320, 835.380],
    ["TopMetal2", 22.160, 910.980],
    ["TopMetal2", 2690.320, 910.980],
    ["TopMetal2", 22.160, 986.580],
    ["TopMetal2", 2690.320, 986.580],
    ["TopMetal2", 22.160, 1062.180],
    ["TopMetal2", 2690.320, 1062.180],
    ["TopMetal2", 22.160, 1137.780],
    ["TopMetal2", 2690.320, 1137.780],
    ["TopMetal2", 22.160, 1213.380],
    ["TopMetal2", 2690.320, 1213.380],
    ["TopMetal2", 22.160, 1288.980],
    ["TopMetal2", 2690.320, 1288.980],
    ["TopMetal2", 22.160, 1364.580],
    ["TopMetal2", 2690.320, 1364.580],
    ["TopMetal2", 22.160, 1440.180],
    ["TopMetal2", 2690.320, 1440.180],
    ["TopMetal2", 22.160, 1515.780],
    ["TopMetal2", 2690.320, 1515.780],
    ["TopMetal2", 22.160, 1591.380],
    ["TopMetal2", 2690.320, 1591.380],
    ["TopMetal2", 22.160, 1666.980],
    ["TopMetal2", 2690.320, 1666.980],
    ["TopMetal2", 22.160, 1742.580],
    ["TopMetal2", 2690.320, 1742.580],
    ["TopMetal2", 22.160, 1818.180],
    ["TopMetal2", 2690.320, 1818.180],
    ["TopMetal2", 22.160, 1893.780],
    ["TopMetal2", 2690.320, 1893.780],
    ["TopMetal2", 22.160, 1969.380],
    ["TopMetal2", 2690.320, 1969.380],
    ["TopMetal2", 22.160, 2044.980],
    ["TopMetal2", 2690.320, 2044.980],
    ["TopMetal2", 22.160, 2120.580],
    ["TopMetal2", 2690.320, 2120.580],
    ["TopMetal2", 22.160, 2196.180],
    ["TopMetal2", 2690.320, 2196.180],
    ["TopMetal2", 22.160, 2271.780],
    ["TopMetal2", 2690.320, 2271.780],
    ["TopMetal2", 22.160, 2347.380],
    ["TopMetal2", 2690.320, 2347.380],
]
sources.VSS = [
    ["TopMetal2", 22.160, 41.580],
    ["TopMetal2", 2690.320, 41.580],
    ["TopMetal2", 22.160, 117.180],
    ["TopMetal2", 2690.320, 117.180],
    ["TopMetal2", 22.160, 192.780],
    ["TopMetal2", 2690.320, 192.780],
    ["TopMetal2", 22.160, 268.380],
    ["TopMetal2", 2690.320, 268.380],
    ["TopMetal2", 22.160, 343.980],
    ["TopMetal2", 2690.320, 343.980],
    ["TopMetal2", 22.160, 419.580],
    ["TopMetal2", 2690.320, 419.580],
    ["TopMetal2", 22.160, 495.180],
    ["TopMetal2", 2690.320, 495.180],
    ["TopMetal2", 22.160, 570.780],
    ["TopMetal2", 2690.320, 570.780],
    ["TopMetal2", 22.160, 646.380],
    ["TopMetal2", 2690.320, 646.380],
    ["TopMetal2", 22.160, 721.980],
    ["TopMetal2", 2690.320, 721.980],
    ["TopMetal2", 22.160, 797.580],
    ["TopMetal2", 2690.320, 797.580],
    ["TopMetal2", 22.160, 873.180],
    ["TopMetal2", 2690.320, 873.180],
    ["TopMetal2", 22.160, 948.780],
    ["TopMetal2", 2690.320, 948.780],
    ["TopMetal2", 22.160, 1024.380],
    ["TopMetal2", 2690.320, 1024.380],
    ["TopMetal2", 22.160, 1099.980],
    ["TopMetal2", 2690.320, 1099.980],
    ["TopMetal2", 22.160, 1175.580],
    ["TopMetal2", 2690.320, 1175.580],
    ["TopMetal2", 22.160, 1251.180],
    ["TopMetal2", 2690.320, 1251.180],
    ["TopMetal2", 22.160, 1326.780],
    ["TopMetal2", 2690.320, 1326.780],
    ["TopMetal2", 22.160, 1402.380],
    ["TopMetal2", 2690.320, 1402.380],
    ["TopMetal2", 22.160, 1477.980],
    ["TopMetal2", 2690.320, 1477.980],
    ["TopMetal2", 22.160, 1553.580],
    ["TopMetal2", 2690.320, 1553.580],
    ["TopMetal2", 22.160, 1629.180],
    ["TopMetal2", 2690.320, 1629.180],
    ["TopMetal2", 22.160, 1704.780],
    ["TopMetal2", 2690.320, 1704.780],
    ["TopMetal2", 22.160, 1780.380],
    ["TopMetal2", 2690.320, 1780.380],
    ["TopMetal2", 22.160, 1855.980],
    ["TopMetal2", 2690.320, 1855.980],
    ["TopMetal2", 22.160, 1931.580],
    ["TopMetal2", 2690.320, 1931.580],
    ["TopMetal2", 22.160, 2007.180],
    ["TopMetal2", 2690.320, 2007.180],
    ["TopMetal2", 22.160, 2082.780],
    ["TopMetal2", 2690.320, 2082.780],
    ["TopMetal2", 22.160, 2158.380],
    ["TopMetal2", 2690.320, 2158.380],
    ["TopMetal2", 22.160, 2233.980],
    ["TopMetal2", 2690.320, 2233.980],
    ["TopMetal2", 22.160, 2309.580],
    ["TopMetal2", 2690.320, 2309.580],
    ["TopMetal2", 22.160, 2385.180],
    ["TopMetal2", 2690.320, 2385.180],
]
