VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quagga_abw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 392688 334800 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 196332 42 ) N ;
    - gr_valid + NET gr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 392646 30240 ) N ;
    - kv_valid + NET kv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 196764 334758 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 131052 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - gr_valid ( PIN gr_valid ) + USE SIGNAL ;
    - kv_valid ( PIN kv_valid ) + USE SIGNAL ;
    - psel ( PIN psel ) + USE SIGNAL
      + ROUTED M8 ( 131052 42 ) ( 131052 10000 ) ;
END NETS
END DESIGN
