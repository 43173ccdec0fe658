# tiny.def with a hold cell that the netlist lacks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - clkbuf_leaf_0 BUFx4_ASAP7_75t_L ;
    - first SDFHx1_ASAP7_75t_L ;
    - hold1 HB1xp67_ASAP7_75t_L ;
    - second SDFHx1_ASAP7_75t_L ;
    - hold2 HB1xp67_ASAP7_75t_L ;
    - hold3 HB1xp67_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
