# ----------------------------------------------------------------------------
# floorplan_wide_top.def  Top outline 660 x 322 with a 16 um channel
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN deflate_scanner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 322000 ) ;

COMPONENTS 8 ;
  - lane_0 scanner_lane + FIXED ( 60000 188000 ) N ;
  - lane_1 scanner_lane + FIXED ( 206000 188000 ) N ;
  - lane_2 scanner_lane + FIXED ( 356000 188000 ) N ;
  - lane_3 scanner_lane + FIXED ( 502000 188000 ) N ;
  - lane_4 scanner_lane + FIXED ( 60000 0 ) FS ;
  - lane_5 scanner_lane + FIXED ( 206000 0 ) FS ;
  - lane_6 scanner_lane + FIXED ( 352000 0 ) FS ;
  - lane_7 scanner_lane + FIXED ( 498000 0 ) FS ;
END COMPONENTS

END DESIGN
