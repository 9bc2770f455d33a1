Extraction Rules for OpenRCX

LayerCount 2

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 9.49676e-05 1.51331e-05 0.0156435
0.036 5.54237e-05 0.0156435
END DIST
