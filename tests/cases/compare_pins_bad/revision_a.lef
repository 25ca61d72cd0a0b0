# Revision A of the pin comparison's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mistelbach_ni
  FOREIGN mistelbach_ni 0 0 ;
  CLASS BLOCK ;
  SIZE 30.24 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.888 2.16 5.432 8.64 ;
        RECT 26.488 2.16 27.032 8.64 ;
    END
  END VDD
  PIN pl0_rx_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.444 10.728 6.468 10.8 ;
    END
  END pl0_rx_flit[0]
  PIN pl0_tx_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 7.14 10.72 7.22 10.8 ;
    END
  END pl0_tx_flit[0]
  PIN sp0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.082 0 8.106 0.072 ;
    END
  END sp0_data[0]
  PIN st_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.468 0.072 6.492 ;
    END
  END st_data[0]
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 30.168 5.028 30.24 5.052 ;
    END
  END ahb_hsel
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 30.144 5.688 30.24 5.736 ;
    END
  END ahb_hwrite
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 30.168 6.228 30.24 6.252 ;
    END
  END ahb_hready
  OBS
    LAYER M1 ;
      RECT 2.16 2.16 28.08 8.64 ;
  END
END mistelbach_ni

END LIBRARY
