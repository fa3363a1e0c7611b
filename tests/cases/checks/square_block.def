VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stroke_gen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 208 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 208 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 60000 110000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 60000 60000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
