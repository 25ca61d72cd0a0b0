VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mistelbach_ni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 498096 152820 ) ;
COMPONENTS 5 ;
    - g_slice\[0\].u_slice.u_hold_ram0.u_macro fakeregfile_128x64 + FIXED ( 2592 58320 ) N ;
    - g_rx_link\[0\].u_rx_link.g_entry\[0\].flit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 60000 ) N ;
    - u_cfg.phase_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 400000 70000 ) N ;
    - u_cfg.phase_write$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 401000 70000 ) N ;
    - g_tx_link\[0\].u_tx_link.tx_flit\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 120000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 194400 300 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + PLACED ( 497796 76410 ) N ;
    - pl0_rx_flit[0] + NET pl0_rx_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -300 ) ( 9 300 )
        + PLACED ( 2200 300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + PLACED ( 300 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + PLACED ( 300 20400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + PLACED ( 300 40000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 300 16 )
        + PLACED ( 300 40400 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ;
    - hclk ( PIN hclk ) ( g_rx_link\[0\].u_rx_link.g_entry\[0\].flit_q\[0\]$_DFF_P_ CLK ) ( u_cfg.phase_valid$_SDFF_PN0_ CLK ) ( u_cfg.phase_write$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_rx_link\[0\].u_rx_link.g_entry\[0\].flit_q\[0\]$_DFF_P_ SI ) ;
    - chain0_end ( PIN scan_out[0] ) ( g_rx_link\[0\].u_rx_link.g_entry\[0\].flit_q\[0\]$_DFF_P_ QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_cfg.phase_valid$_SDFF_PN0_ SI ) ;
    - chain1_link ( u_cfg.phase_valid$_SDFF_PN0_ QN ) ( u_cfg.phase_write$_DFF_P_ SI ) ;
    - chain1_end ( PIN scan_out[1] ) ( u_cfg.phase_write$_DFF_P_ QN ) ;
END NETS
END DESIGN
