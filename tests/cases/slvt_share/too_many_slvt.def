# Ten logic cells, four of them SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tania_xeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3080 2160 ) N ;
    - cell_2 AO21x1_ASAP7_75t_SL + PLACED ( 4160 2160 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 5240 2160 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 6320 2160 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 7400 2160 ) N ;
    - cell_6 AO21x1_ASAP7_75t_L + PLACED ( 8480 2160 ) N ;
    - cell_7 BUFx2_ASAP7_75t_L + PLACED ( 9560 2160 ) N ;
    - cell_8 SDFHx1_ASAP7_75t_L + PLACED ( 10640 2160 ) N ;
    - cell_9 ICGx2_ASAP7_75t_L + PLACED ( 11720 2160 ) N ;
    - cell_10 TAPCELL_ASAP7_75t_L + PLACED ( 12800 2160 ) N ;
    - cell_11 fakeram_256x64 + PLACED ( 13880 2160 ) N ;
END COMPONENTS
END DESIGN
