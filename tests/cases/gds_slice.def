# ============================================================================
# gds_slice.def   Three cells and two routed nets for the GDS stream
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - driver sg13g2_buf_1 + PLACED ( 10080 10080 ) N ;
    - load sg13g2_inv_1 + PLACED ( 20160 10080 ) FS ;
    - spare sg13g2_inv_1 + PLACED ( 20160 13860 ) FN ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 5000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5000 10080 ) ( 35000 10080 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 17640 ) ( 35000 17640 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( driver A ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 20000 ) ( 10560 * ) ( * 12000 ) Via1_YX
      NEW Metal1 ( 10560 12000 ) ( 10800 * ) ;
    - b ( driver X ) ( load A ) + USE SIGNAL
      + ROUTED Metal1 ( 12000 12000 ) Via1_XX
      NEW Metal2 ( 12000 12000 ) ( 21000 * ) Via1_YX
      NEW Metal2 ( 21000 12000 ) ( 21000 15000 ) Via2_XY
      NEW Metal3 ( 21000 15000 ) ( 25000 * 70 ) Via2_YX
      NEW Metal2 ( 25000 15000 ) RECT ( -100 -100 100 100 ) ;
END NETS
END DESIGN
