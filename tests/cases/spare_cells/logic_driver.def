# The spare inverter's input is driven by a logic buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tania_xeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - cell_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - cell_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - spare_c0_inv INVx2_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - spare_c0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 5724 1620 ) N ;
    - spare_c0_dff0 DFFHQNx1_ASAP7_75t_L + PLACED ( 6210 1620 ) N ;
    - spare_c0_tie TIELOx1_ASAP7_75t_L + PLACED ( 7344 1620 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( cell_2 CLK ) + USE SIGNAL ;
    - n0 ( cell_2 QN ) ( cell_1 A ) + USE SIGNAL ;
    - n1 ( cell_1 Y ) ( cell_0 A ) ( cell_2 D ) + USE SIGNAL ;
    - out ( cell_0 Y ) ( PIN out ) ( spare_c0_inv A ) + USE SIGNAL ;
    - spare_c0_tie_net ( spare_c0_nand2 A ) ( spare_c0_nand2 B ) ( spare_c0_dff0 CLK )
      ( spare_c0_dff0 D ) ( spare_c0_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
