# An abstract with a shape that the check does not read, for scripts/check_abstract.py
VERSION 5.8 ;
MACRO tania_xeq
  CLASS BLOCK ;
  SIZE 1.920 BY 1.440 ;
  OBS
    LAYER M7 ;
      POLYGON 0.000 0.000 0.096 0.000 0.096 1.440 0.000 1.440 ;
  END
END tania_xeq
END LIBRARY
