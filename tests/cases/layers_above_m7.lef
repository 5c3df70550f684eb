
LAYER V7
  TYPE CUT ;
  SPACING 0.05 ;
  WIDTH 0.04 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
END M8
