# ----------------------------------------------------------------------
# tile_wire_m7.def  Bad floorplan case: one tile net routed on M7
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quagga_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 127440 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 37422 125010 FS DO 866 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
    - u_sram.u_ram fakeram7_256x256 + FIXED ( 2160 41280 ) FN ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 43212 0 ) N ;
    - wb_valid + NET wb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20172 0 ) N ;
    - part_data[0] + NET part_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60012 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( 0 -144 ) ( 84240 144 ) + FIXED ( 2160 10800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( 0 -144 ) ( 84240 144 ) + FIXED ( 2160 16200 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 3 ;
    - clk ( PIN clk ) ;
    - wb_valid ( PIN wb_valid )
      + ROUTED M5 ( 20172 0 ) ( 20172 4800 ) VIA56 VIA67
      NEW M7 ( 20172 4800 ) ( 40200 4800 ) ;
    - part_data[0] ( PIN part_data[0] ) ;
END NETS

END DESIGN
