VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cataract ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104328 104328 ) ;
COMPONENTS 3 ;
    - u_bbuf.u_block_buffer.u_ram fakeram7_64x256 + FIXED ( 2160 20016 ) N ;
    - u_matcher.u_head0.u_ram fakeram_256x64 + FIXED ( 50000 30000 ) E ;
    - u_cfg_reset.sync_n\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 10260 ) N ;
END COMPONENTS
PINS 5 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 50004 104328 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 104328 50004 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 40004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 30004 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 20004 ) N ;
END PINS
NETS 4 ;
    - cfg_clk ( PIN cfg_clk ) ( u_cfg_reset.sync_n\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - cfg_rst_n ( PIN cfg_rst_n ) ( u_cfg_reset.sync_n\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_cfg_reset.sync_n\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_cfg_reset.sync_n\[0\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M8 ( 20000 20004 ) ( 0 * ) ;
END NETS
END DESIGN
