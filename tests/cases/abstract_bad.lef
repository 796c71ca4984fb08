# Abstract that scripts/check_abstract.py must reject, read against the routed
# block's own GDS and DEF (make abstract-check-selftest). It obstructs the
# whole of Metal5 as write_abstract_lef -bloat_occupied_layers does, so every
# reserved track is closed, puts a supply pin and an obstruction on TopMetal2,
# and obstructs only the west half of Metal4. It also names two ports only.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gfast_fec
  FOREIGN gfast_fec 0 0 ;
  CLASS BLOCK ;
  SIZE 3024.96 BY 1890 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1821.98 1889 1822.18 1890 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 900 3024.96 910 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 3024.96 1890 ;
    LAYER Metal2 ;
      RECT 0 0 3024.96 1890 ;
    LAYER Metal3 ;
      RECT 0 0 3024.96 1890 ;
    LAYER Metal4 ;
      RECT 0 0 1512.48 1890 ;
    LAYER Metal5 ;
      RECT 0 0 3024.96 1890 ;
    LAYER TopMetal1 ;
      RECT 0 0 3024.96 1890 ;
    LAYER TopMetal2 ;
      RECT 0 1000 3024.96 1010 ;
  END
END gfast_fec

END LIBRARY
