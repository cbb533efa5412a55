VERSION 5.8 ;
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA23
VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M5 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA45
END LIBRARY
