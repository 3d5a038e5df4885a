# ----------------------------------------------------------------------------
# handoff_other_abstract.lef : partition abstract with core_clk moved
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcw_part
  FOREIGN mcw_part 0 0 ;
  CLASS BLOCK ;
  SIZE 170.91 BY 113.94 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.224 0 55.248 0.084 ;
    END
  END core_clk
END mcw_part

END LIBRARY
