Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1
DIST count 1 width 0.018
0.018 9.6e-05 8.8e-06 0.0148563
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 2
DIST count 1 width 0.018
0.018 9.7e-05 1.1e-05 0.0121448
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4
DIST count 1 width 0.024
0.024 0.000113 1.1e-05 0.00833
END DIST
END DensityModel 0
