VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 116000 ) ;
COMPONENTS 3 ;
    - u_store.u_sram_0.u_macro fakeregfile_128x64 + FIXED ( 20000 20000 ) N ;
    - payload_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - fab_valid + NET fab_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 162000 58000 ) W ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 81000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 116000 ) S ;
END PINS
NETS 2 ;
    - fab_valid ( PIN fab_valid ) ( payload_q_reg D ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( payload_q_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
