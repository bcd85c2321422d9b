VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40014 40230 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 741 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_sector_ram.u_ram_0 fakeregfile_64x64 + FIXED ( 10000 10000 ) W ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 9000 9990 ) N ;
    - plain_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 20000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 400 )
        + PLACED ( 30000 40230 ) S ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( flop_0 CLK ) ( plain_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - loop ( flop_0 QN ) ( plain_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
