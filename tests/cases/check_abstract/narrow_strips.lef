# Reserved M7 strips with only the minimum spacing, kept by a design-rule width, for scripts/check_abstract.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tania_xeq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tania_xeq 0 0 ;
  SIZE 1.920 BY 1.440 ;
  SYMMETRY X Y ;
  OBS
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT 0.000 0.000 0.096 1.440 ;
      RECT 0.192 0.000 0.288 1.440 ;
      RECT 0.384 0.000 0.480 1.440 ;
      RECT 0.576 0.000 0.672 1.440 ;
      RECT 0.768 0.000 0.864 1.440 ;
      RECT 0.960 0.000 1.056 1.440 ;
      RECT 1.152 0.000 1.248 1.440 ;
      RECT 1.344 0.000 1.440 1.440 ;
      RECT 1.536 0.000 1.632 1.440 ;
      RECT 1.728 0.000 1.824 1.440 ;
  END
END tania_xeq

END LIBRARY
