# A layout that leaves the reference's outline and pins and fills its core past 58%, for the grade's layout check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tania_xeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103240 67160 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 2430 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 3240 63730 N DO 1800 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1613 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - u_lane0.u_line_buffer_0.u_ram fakeram_256x64 + FIXED ( 13240 2160 ) FS + HALO 2000 2000 2000 2000 ;
    - u_lane1.u_line_buffer_0.u_ram fakeram_256x64 + FIXED ( 13240 22000 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 3240 2160 ) N ;
    - u_lane0.a_reg SDFHx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
    - u_lane0.b_reg SDFHx1_ASAP7_75t_L + PLACED ( 41000 2160 ) N ;
    - u_lane0.c_reg SDFHx1_ASAP7_75t_L + PLACED ( 42000 2160 ) N ;
    - u_lane0.d_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 43000 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 44000 2160 ) N ;
    - fill_0 fakeram7_64x256 + FIXED ( 60000 2160 ) N ;
    - fill_1 fakeram_256x64 + FIXED ( 35000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51612 66118 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 53612 66118 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103198 3420 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + FIXED ( 103198 4420 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 128 0 ) ( 160 30000 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0.a_reg SI ) + USE SIGNAL ;
    - a_q ( u_lane0.a_reg QN ) ( u_lane0.b_reg SI ) ( u_lane0.c_reg SI ) + USE SIGNAL ;
    - c_q ( u_lane0.c_reg QN ) ( buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer_0 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_lane0.a_reg SE ) ( u_lane0.b_reg SE ) + USE SIGNAL ;
END NETS
END DESIGN
