# A small routed block with the pin plan and M7 reservation of tania_xeq, for scripts/check_abstract.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tania_xeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 1440 ) ;
ROW ROW_0 asap7sc7p5t 324 270 N DO 24 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 324 540 FS DO 24 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 324 810 N DO 24 BY 1 STEP 54 0 ;
TRACKS X 16 DO 30 STEP 64 LAYER M7 ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -200 -405 ) ( 200 405 )
        + FIXED ( 640 675 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -200 -405 ) ( 200 405 )
        + FIXED ( 1280 675 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 960 1398 ) N ;
    - m0_axis_tready + NET m0_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 1878 396 ) N ;
    - m0_axis_tvalid + NET m0_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 1878 300 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 912 1398 ) N ;
    - s0_axis_tready + NET s0_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 396 ) N ;
    - s0_axis_tvalid + NET s0_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 492 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 1878 492 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M7 RECT ( 128 0 ) ( 160 1440 ) ;
    - LAYER M7 RECT ( 320 0 ) ( 352 1440 ) ;
    - LAYER M7 RECT ( 512 0 ) ( 544 1440 ) ;
    - LAYER M7 RECT ( 704 0 ) ( 736 1440 ) ;
    - LAYER M7 RECT ( 896 0 ) ( 928 1440 ) ;
    - LAYER M7 RECT ( 1088 0 ) ( 1120 1440 ) ;
    - LAYER M7 RECT ( 1280 0 ) ( 1312 1440 ) ;
    - LAYER M7 RECT ( 1472 0 ) ( 1504 1440 ) ;
    - LAYER M7 RECT ( 1664 0 ) ( 1696 1440 ) ;
    - LAYER M7 RECT ( 1856 0 ) ( 1888 1440 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 400 + SHAPE STRIPE ( 640 270 ) ( 640 1080 )
      NEW M7 32 + SHAPE STRIPE ( 592 600 ) ( 592 800 )
      NEW M7 0 + SHAPE STRIPE ( 592 700 ) VIA78 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 400 + SHAPE STRIPE ( 1280 270 ) ( 1280 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - s0_axis_tvalid ( PIN s0_axis_tvalid )
      + ROUTED M7 ( 272 300 ) ( * 900 ) VIA67 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
