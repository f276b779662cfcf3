# ---------------------------------------------------------------------------
# tech.lef   Five routing layers and their vias
# ---------------------------------------------------------------------------

VERSION 5.8 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M5

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA45

END LIBRARY
