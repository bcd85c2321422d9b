VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40014 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 741 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 741 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
    - plain_0 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) FS ;
END COMPONENTS
END DESIGN
