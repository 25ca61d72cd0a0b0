# Bad case of the pin comparison: a north pin moved by 80 nm, a south pin on
# another layer, two east pins in swapped order and one east pin left 88 nm
# short of the moved edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mistelbach_ni
  FOREIGN mistelbach_ni 0 0 ;
  CLASS BLOCK ;
  SIZE 23.76 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.888 2.16 5.432 8.64 ;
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
        RECT 7.22 10.72 7.3 10.8 ;
    END
  END pl0_tx_flit[0]
  PIN sp0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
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
        RECT 23.688 5.688 23.76 5.712 ;
    END
  END ahb_hsel
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 23.664 5.004 23.76 5.052 ;
    END
  END ahb_hwrite
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 23.6 6.228 23.672 6.252 ;
    END
  END ahb_hready
  OBS
    LAYER M1 ;
      RECT 2.16 2.16 21.6 8.64 ;
  END
END mistelbach_ni

END LIBRARY
