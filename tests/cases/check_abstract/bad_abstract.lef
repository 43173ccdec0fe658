# An abstract of block.def with one fault for each of its checks, for scripts/check_abstract.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tania_xeq
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN tania_xeq 0 0 ;
  SIZE 1.920 BY 1.500 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.948 1.356 0.972 1.440 ;
    END
  END clk
  PIN m0_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.836 0.288 1.920 0.312 ;
    END
  END m0_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.900 1.356 0.924 1.440 ;
    END
  END rst_n
  PIN s0_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.836 0.576 1.920 0.600 ;
    END
  END s0_axis_tready
  PIN s0_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.288 0.084 0.312 ;
    END
  END s0_axis_tvalid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.480 0.084 0.504 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.836 0.480 1.920 0.504 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.440 0.270 0.840 1.080 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 1.080 0.270 1.480 1.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 1.920 1.440 ;
    LAYER M2 ;
      RECT 0.000 0.000 1.920 1.440 ;
    LAYER M3 ;
      RECT 0.000 0.000 1.920 1.440 ;
    LAYER M4 ;
      RECT 0.000 0.000 1.920 0.216 ;
      RECT 0.156 0.216 1.764 0.576 ;
      RECT 0.000 0.528 0.156 0.576 ;
      RECT 0.000 0.576 1.920 1.440 ;
    LAYER M5 ;
      RECT 0.000 0.000 0.828 1.440 ;
      RECT 0.828 0.000 1.044 1.284 ;
      RECT 1.044 0.000 1.920 1.440 ;
    LAYER M6 ;
      RECT 0.000 0.000 1.920 1.440 ;
    LAYER M7 ;
      RECT 0.000 0.000 0.056 1.440 ;
      RECT 0.232 0.000 0.248 1.440 ;
      RECT 0.320 0.000 0.352 1.440 ;
      RECT 0.424 0.000 0.440 1.440 ;
      RECT 0.616 0.000 0.632 1.440 ;
      RECT 0.808 0.000 0.824 1.440 ;
      RECT 1.000 0.000 1.016 1.440 ;
      RECT 1.384 0.000 1.400 1.440 ;
      RECT 1.576 0.000 1.592 1.440 ;
      RECT 1.768 0.000 1.784 1.440 ;
    LAYER M8 ;
      RECT 0.000 0.000 1.920 1.000 ;
    LAYER M9 ;
      RECT 0.400 0.000 0.480 1.440 ;
  END
END tania_xeq

END LIBRARY
