VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hist_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800160 300000 ) ;
ROW row_0 CoreSite 10080 11340 N DO 1625 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 10080 15120 FS DO 1625 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- bank\[0\].update/ram/macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 0 ) E ;
- plain_flop sg13g2_dfrbpq_1 + PLACED ( 240000 11340 ) N ;
END COMPONENTS
PINS 3 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 400080 299500 ) N ;
- tdc_valid[0] + NET tdc_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal1 ( -900 0 ) ( 900 1800 ) + PLACED ( 500080 298200 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( 0 -100 ) ( 500 100 ) + PLACED ( 0 150000 ) N ;
END PINS
NETS 3 ;
- scan_en ( PIN scan_en ) ;
- tdc_valid[0] ( PIN tdc_valid[0] ) ( plain_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
