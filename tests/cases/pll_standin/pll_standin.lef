VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO pll_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pll_standin 0 0 ;
  SIZE 480 BY 480 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met2 ;
        RECT 19.86 479.00 20.14 480.00 ;
    END
  END clk_out
  PIN ref_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.5 LAYER met3 ;
    PORT
      LAYER met3 ;
        RECT 479.00 239.70 480.00 240.30 ;
    END
  END ref_in
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 30.00 2.00 34.00 478.00 ;
        RECT 150.00 2.00 154.00 478.00 ;
        RECT 270.00 2.00 274.00 478.00 ;
        RECT 390.00 2.00 394.00 478.00 ;
    END
  END VPWR
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 90.00 2.00 94.00 478.00 ;
        RECT 210.00 2.00 214.00 478.00 ;
        RECT 330.00 2.00 334.00 478.00 ;
        RECT 450.00 2.00 454.00 478.00 ;
    END
  END VGND
  OBS
    LAYER li1 ;
      RECT 0.00 0.00 480.00 480.00 ;
    LAYER met1 ;
      RECT 0.00 0.00 480.00 480.00 ;
    LAYER met2 ;
      RECT 0.00 0.00 480.00 478.60 ;
      RECT 0.00 478.60 19.40 480.00 ;
      RECT 20.60 478.60 480.00 480.00 ;
    LAYER met3 ;
      RECT 0.00 0.00 478.60 480.00 ;
      RECT 478.60 0.00 480.00 239.20 ;
      RECT 478.60 240.80 480.00 480.00 ;
    LAYER met4 ;
      RECT 0.00 0.00 28.50 480.00 ;
      RECT 35.50 0.00 88.50 480.00 ;
      RECT 95.50 0.00 148.50 480.00 ;
      RECT 155.50 0.00 208.50 480.00 ;
      RECT 215.50 0.00 268.50 480.00 ;
      RECT 275.50 0.00 328.50 480.00 ;
      RECT 335.50 0.00 388.50 480.00 ;
      RECT 395.50 0.00 448.50 480.00 ;
      RECT 455.50 0.00 480.00 480.00 ;
  END
END pll_standin

END LIBRARY
