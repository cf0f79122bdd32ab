# ----------------------------------------------------------------------------
# lane_outline.lef  Outline of the lane for floorplan figure cases
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scanner_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 134 BY 134 ;
END scanner_lane

END LIBRARY
